module moorea_mrs
  import mrs_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [32*WORDS-1:0]   in_data,
  input  logic [1:0]            in_tag,
  input  logic                  in_valid,
  output logic                  in_ready,
  output logic [32*Q_WORDS-1:0] out_data,
  output logic [1:0]            out_tag,
  output logic                  out_valid,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  input  logic [2:0]            apb_pprot,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  input  logic                  scan_en,
  input  logic [6:0]            scan_in,
  output logic [6:0]            scan_out
);

  // strip
  logic                core_reset;
  logic                wave_done;
  logic                apb_reset;
  logic                apb_core_in_reset;
  logic                open_next;
  logic                queue_empty;
  logic                pop;
  logic                serializer_idle;
  logic                stack_empty;
  logic [32*WORDS-1:0] head_data;
  logic [1:0]          head_tag;
  logic                ctrl_load;
  logic                push_request;
  logic [31:0]         push_data;
  logic                push_ack;
  logic                push_error;
  logic                core_loaded;
  logic                core_accepting;

  // stack, named after the tile whose south edge they meet
  logic [32*LANES-1:0] fwd_data_01;
  logic                fwd_valid_01;
  logic                fwd_first_01;
  logic [1:0]          fwd_tag_01;
  logic [31:0]         ret_data_01;
  logic                ret_valid_01;
  logic                ret_first_01;
  logic [1:0]          ret_tag_01;
  logic [31:0]         cfg_data_01;
  logic                cfg_valid_01;
  logic                rst_n_01;
  logic                scan_en_01;
  logic [3:0]          scan_01;

  logic [32*LANES-1:0] fwd_data_02;
  logic                fwd_valid_02;
  logic                fwd_first_02;
  logic [1:0]          fwd_tag_02;
  logic [31:0]         ret_data_02;
  logic                ret_valid_02;
  logic                ret_first_02;
  logic [1:0]          ret_tag_02;
  logic [31:0]         cfg_data_02;
  logic                cfg_valid_02;
  logic                rst_n_02;
  logic                scan_en_02;
  logic [3:0]          scan_02;

  logic [32*LANES-1:0] fwd_data_03;
  logic                fwd_valid_03;
  logic                fwd_first_03;
  logic [1:0]          fwd_tag_03;
  logic [31:0]         ret_data_03;
  logic                ret_valid_03;
  logic                ret_first_03;
  logic [1:0]          ret_tag_03;
  logic [31:0]         cfg_data_03;
  logic                cfg_valid_03;
  logic                rst_n_03;
  logic                scan_en_03;
  logic [3:0]          scan_03;

  logic [32*LANES-1:0] fwd_data_04;
  logic                fwd_valid_04;
  logic                fwd_first_04;
  logic [1:0]          fwd_tag_04;
  logic [31:0]         ret_data_04;
  logic                ret_valid_04;
  logic                ret_first_04;
  logic [1:0]          ret_tag_04;
  logic [31:0]         cfg_data_04;
  logic                cfg_valid_04;
  logic                rst_n_04;
  logic                scan_en_04;
  logic [3:0]          scan_04;

  logic [32*LANES-1:0] fwd_data_05;
  logic                fwd_valid_05;
  logic                fwd_first_05;
  logic [1:0]          fwd_tag_05;
  logic [31:0]         ret_data_05;
  logic                ret_valid_05;
  logic                ret_first_05;
  logic [1:0]          ret_tag_05;
  logic [31:0]         cfg_data_05;
  logic                cfg_valid_05;
  logic                rst_n_05;
  logic                scan_en_05;
  logic [3:0]          scan_05;

  logic [32*LANES-1:0] fwd_data_06;
  logic                fwd_valid_06;
  logic                fwd_first_06;
  logic [1:0]          fwd_tag_06;
  logic [31:0]         ret_data_06;
  logic                ret_valid_06;
  logic                ret_first_06;
  logic [1:0]          ret_tag_06;
  logic [31:0]         cfg_data_06;
  logic                cfg_valid_06;
  logic                rst_n_06;
  logic                scan_en_06;
  logic [3:0]          scan_06;

  logic [32*LANES-1:0] fwd_data_07;
  logic                fwd_valid_07;
  logic                fwd_first_07;
  logic [1:0]          fwd_tag_07;
  logic [31:0]         ret_data_07;
  logic                ret_valid_07;
  logic                ret_first_07;
  logic [1:0]          ret_tag_07;
  logic [31:0]         cfg_data_07;
  logic                cfg_valid_07;
  logic                rst_n_07;
  logic                scan_en_07;
  logic [3:0]          scan_07;

  logic [32*LANES-1:0] fwd_data_08;
  logic                fwd_valid_08;
  logic                fwd_first_08;
  logic [1:0]          fwd_tag_08;
  logic [31:0]         ret_data_08;
  logic                ret_valid_08;
  logic                ret_first_08;
  logic [1:0]          ret_tag_08;
  logic [31:0]         cfg_data_08;
  logic                cfg_valid_08;
  logic                rst_n_08;
  logic                scan_en_08;
  logic [3:0]          scan_08;

  logic [32*LANES-1:0] fwd_data_09;
  logic                fwd_valid_09;
  logic                fwd_first_09;
  logic [1:0]          fwd_tag_09;
  logic [31:0]         ret_data_09;
  logic                ret_valid_09;
  logic                ret_first_09;
  logic [1:0]          ret_tag_09;
  logic [31:0]         cfg_data_09;
  logic                cfg_valid_09;
  logic                rst_n_09;
  logic                scan_en_09;
  logic [3:0]          scan_09;

  logic [32*LANES-1:0] fwd_data_10;
  logic                fwd_valid_10;
  logic                fwd_first_10;
  logic [1:0]          fwd_tag_10;
  logic [31:0]         ret_data_10;
  logic                ret_valid_10;
  logic                ret_first_10;
  logic [1:0]          ret_tag_10;
  logic [31:0]         cfg_data_10;
  logic                cfg_valid_10;
  logic                rst_n_10;
  logic                scan_en_10;
  logic [3:0]          scan_10;

  logic [32*LANES-1:0] fwd_data_11;
  logic                fwd_valid_11;
  logic                fwd_first_11;
  logic [1:0]          fwd_tag_11;
  logic [31:0]         ret_data_11;
  logic                ret_valid_11;
  logic                ret_first_11;
  logic [1:0]          ret_tag_11;
  logic [31:0]         cfg_data_11;
  logic                cfg_valid_11;
  logic                rst_n_11;
  logic                scan_en_11;
  logic [3:0]          scan_11;

  logic [32*LANES-1:0] fwd_data_12;
  logic                fwd_valid_12;
  logic                fwd_first_12;
  logic [1:0]          fwd_tag_12;
  logic [31:0]         ret_data_12;
  logic                ret_valid_12;
  logic                ret_first_12;
  logic [1:0]          ret_tag_12;
  logic [31:0]         cfg_data_12;
  logic                cfg_valid_12;
  logic                rst_n_12;
  logic                scan_en_12;
  logic [3:0]          scan_12;

  logic [32*LANES-1:0] fwd_data_13;
  logic                fwd_valid_13;
  logic                fwd_first_13;
  logic [1:0]          fwd_tag_13;
  logic [31:0]         ret_data_13;
  logic                ret_valid_13;
  logic                ret_first_13;
  logic [1:0]          ret_tag_13;
  logic [31:0]         cfg_data_13;
  logic                cfg_valid_13;
  logic                rst_n_13;
  logic                scan_en_13;
  logic [3:0]          scan_13;

  logic [32*LANES-1:0] fwd_data_14;
  logic                fwd_valid_14;
  logic                fwd_first_14;
  logic [1:0]          fwd_tag_14;
  logic [31:0]         ret_data_14;
  logic                ret_valid_14;
  logic                ret_first_14;
  logic [1:0]          ret_tag_14;
  logic [31:0]         cfg_data_14;
  logic                cfg_valid_14;
  logic                rst_n_14;
  logic                scan_en_14;
  logic [3:0]          scan_14;

  logic [32*LANES-1:0] fwd_data_15;
  logic                fwd_valid_15;
  logic                fwd_first_15;
  logic [1:0]          fwd_tag_15;
  logic [31:0]         ret_data_15;
  logic                ret_valid_15;
  logic                ret_first_15;
  logic [1:0]          ret_tag_15;
  logic [31:0]         cfg_data_15;
  logic                cfg_valid_15;
  logic                rst_n_15;
  logic                scan_en_15;
  logic [3:0]          scan_15;

  logic [32*LANES-1:0] fwd_data_16;
  logic                fwd_valid_16;
  logic                fwd_first_16;
  logic [1:0]          fwd_tag_16;
  logic [31:0]         ret_data_16;
  logic                ret_valid_16;
  logic                ret_first_16;
  logic [1:0]          ret_tag_16;
  logic [31:0]         cfg_data_16;
  logic                cfg_valid_16;
  logic                rst_n_16;
  logic                scan_en_16;
  logic [3:0]          scan_16;

  logic [3:0]          scan_17;

  // resets
  mrs_reset_control u_reset_control (
    .clk_core         (clk_core),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .core_reset       (core_reset),
    .tile_reset_n     (rst_n_01),
    .wave_done        (wave_done),
    .apb_reset        (apb_reset),
    .apb_core_in_reset(apb_core_in_reset)
  );

  // input side
  mrs_input_queue u_input_queue (
    .clk_core  (clk_core),
    .core_reset(core_reset),
    .scan_en   (scan_en),
    .in_data   (in_data),
    .in_tag    (in_tag),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .open_next (open_next),
    .pop       (pop),
    .empty     (queue_empty),
    .head_data (head_data),
    .head_tag  (head_tag)
  );

  mrs_serializer u_serializer (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .queue_empty(queue_empty),
    .head_data  (head_data),
    .head_tag   (head_tag),
    .pop        (pop),
    .idle       (serializer_idle),
    .fwd_data   (fwd_data_01),
    .fwd_valid  (fwd_valid_01),
    .fwd_first  (fwd_first_01),
    .fwd_tag    (fwd_tag_01)
  );

  // output side
  mrs_collector u_collector (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .frame_sent (fwd_first_01),
    .ret_data   (ret_data_01),
    .ret_valid  (ret_valid_01),
    .ret_first  (ret_first_01),
    .ret_tag    (ret_tag_01),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .out_valid  (out_valid),
    .stack_empty(stack_empty)
  );

  // configuration
  mrs_apb_slave u_apb_slave (
    .pclk          (pclk),
    .apb_reset     (apb_reset),
    .core_in_reset (apb_core_in_reset),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .ctrl_load     (ctrl_load),
    .push_request  (push_request),
    .push_data     (push_data),
    .push_ack      (push_ack),
    .push_error    (push_error),
    .core_loaded   (core_loaded),
    .core_accepting(core_accepting)
  );

  mrs_load_control u_load_control (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .ctrl_load      (ctrl_load),
    .push_request   (push_request),
    .push_data      (push_data),
    .push_ack       (push_ack),
    .push_error     (push_error),
    .loaded         (core_loaded),
    .accepting      (core_accepting),
    .queue_empty    (queue_empty),
    .serializer_idle(serializer_idle),
    .stack_empty    (stack_empty),
    .wave_done      (wave_done),
    .open_next      (open_next),
    .cfg_data       (cfg_data_01),
    .cfg_valid      (cfg_valid_01)
  );

  // test
  assign scan_en_01 = scan_en;
  assign scan_01 = scan_in[3:0];
  assign scan_out[3:0] = scan_17;

  // strip chains are stitched at scan insertion
  assign scan_out[6:4] = '0;

  // tile column, tile 1 at the south

  mrs_tile u_tile_01 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_01),
    .s_fwd_data (fwd_data_01),
    .s_fwd_valid(fwd_valid_01),
    .s_fwd_first(fwd_first_01),
    .s_fwd_tag  (fwd_tag_01),
    .s_ret_data (ret_data_01),
    .s_ret_valid(ret_valid_01),
    .s_ret_first(ret_first_01),
    .s_ret_tag  (ret_tag_01),
    .s_cfg_data (cfg_data_01),
    .s_cfg_valid(cfg_valid_01),
    .s_scan_en  (scan_en_01),
    .s_scan_in  (scan_01),
    .n_rst_n    (rst_n_02),
    .n_fwd_data (fwd_data_02),
    .n_fwd_valid(fwd_valid_02),
    .n_fwd_first(fwd_first_02),
    .n_fwd_tag  (fwd_tag_02),
    .n_ret_data (ret_data_02),
    .n_ret_valid(ret_valid_02),
    .n_ret_first(ret_first_02),
    .n_ret_tag  (ret_tag_02),
    .n_cfg_data (cfg_data_02),
    .n_cfg_valid(cfg_valid_02),
    .n_scan_en  (scan_en_02),
    .n_scan_out (scan_02)
  );

  mrs_tile u_tile_02 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_02),
    .s_fwd_data (fwd_data_02),
    .s_fwd_valid(fwd_valid_02),
    .s_fwd_first(fwd_first_02),
    .s_fwd_tag  (fwd_tag_02),
    .s_ret_data (ret_data_02),
    .s_ret_valid(ret_valid_02),
    .s_ret_first(ret_first_02),
    .s_ret_tag  (ret_tag_02),
    .s_cfg_data (cfg_data_02),
    .s_cfg_valid(cfg_valid_02),
    .s_scan_en  (scan_en_02),
    .s_scan_in  (scan_02),
    .n_rst_n    (rst_n_03),
    .n_fwd_data (fwd_data_03),
    .n_fwd_valid(fwd_valid_03),
    .n_fwd_first(fwd_first_03),
    .n_fwd_tag  (fwd_tag_03),
    .n_ret_data (ret_data_03),
    .n_ret_valid(ret_valid_03),
    .n_ret_first(ret_first_03),
    .n_ret_tag  (ret_tag_03),
    .n_cfg_data (cfg_data_03),
    .n_cfg_valid(cfg_valid_03),
    .n_scan_en  (scan_en_03),
    .n_scan_out (scan_03)
  );

  mrs_tile u_tile_03 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_03),
    .s_fwd_data (fwd_data_03),
    .s_fwd_valid(fwd_valid_03),
    .s_fwd_first(fwd_first_03),
    .s_fwd_tag  (fwd_tag_03),
    .s_ret_data (ret_data_03),
    .s_ret_valid(ret_valid_03),
    .s_ret_first(ret_first_03),
    .s_ret_tag  (ret_tag_03),
    .s_cfg_data (cfg_data_03),
    .s_cfg_valid(cfg_valid_03),
    .s_scan_en  (scan_en_03),
    .s_scan_in  (scan_03),
    .n_rst_n    (rst_n_04),
    .n_fwd_data (fwd_data_04),
    .n_fwd_valid(fwd_valid_04),
    .n_fwd_first(fwd_first_04),
    .n_fwd_tag  (fwd_tag_04),
    .n_ret_data (ret_data_04),
    .n_ret_valid(ret_valid_04),
    .n_ret_first(ret_first_04),
    .n_ret_tag  (ret_tag_04),
    .n_cfg_data (cfg_data_04),
    .n_cfg_valid(cfg_valid_04),
    .n_scan_en  (scan_en_04),
    .n_scan_out (scan_04)
  );

  mrs_tile u_tile_04 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_04),
    .s_fwd_data (fwd_data_04),
    .s_fwd_valid(fwd_valid_04),
    .s_fwd_first(fwd_first_04),
    .s_fwd_tag  (fwd_tag_04),
    .s_ret_data (ret_data_04),
    .s_ret_valid(ret_valid_04),
    .s_ret_first(ret_first_04),
    .s_ret_tag  (ret_tag_04),
    .s_cfg_data (cfg_data_04),
    .s_cfg_valid(cfg_valid_04),
    .s_scan_en  (scan_en_04),
    .s_scan_in  (scan_04),
    .n_rst_n    (rst_n_05),
    .n_fwd_data (fwd_data_05),
    .n_fwd_valid(fwd_valid_05),
    .n_fwd_first(fwd_first_05),
    .n_fwd_tag  (fwd_tag_05),
    .n_ret_data (ret_data_05),
    .n_ret_valid(ret_valid_05),
    .n_ret_first(ret_first_05),
    .n_ret_tag  (ret_tag_05),
    .n_cfg_data (cfg_data_05),
    .n_cfg_valid(cfg_valid_05),
    .n_scan_en  (scan_en_05),
    .n_scan_out (scan_05)
  );

  mrs_tile u_tile_05 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_05),
    .s_fwd_data (fwd_data_05),
    .s_fwd_valid(fwd_valid_05),
    .s_fwd_first(fwd_first_05),
    .s_fwd_tag  (fwd_tag_05),
    .s_ret_data (ret_data_05),
    .s_ret_valid(ret_valid_05),
    .s_ret_first(ret_first_05),
    .s_ret_tag  (ret_tag_05),
    .s_cfg_data (cfg_data_05),
    .s_cfg_valid(cfg_valid_05),
    .s_scan_en  (scan_en_05),
    .s_scan_in  (scan_05),
    .n_rst_n    (rst_n_06),
    .n_fwd_data (fwd_data_06),
    .n_fwd_valid(fwd_valid_06),
    .n_fwd_first(fwd_first_06),
    .n_fwd_tag  (fwd_tag_06),
    .n_ret_data (ret_data_06),
    .n_ret_valid(ret_valid_06),
    .n_ret_first(ret_first_06),
    .n_ret_tag  (ret_tag_06),
    .n_cfg_data (cfg_data_06),
    .n_cfg_valid(cfg_valid_06),
    .n_scan_en  (scan_en_06),
    .n_scan_out (scan_06)
  );

  mrs_tile u_tile_06 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_06),
    .s_fwd_data (fwd_data_06),
    .s_fwd_valid(fwd_valid_06),
    .s_fwd_first(fwd_first_06),
    .s_fwd_tag  (fwd_tag_06),
    .s_ret_data (ret_data_06),
    .s_ret_valid(ret_valid_06),
    .s_ret_first(ret_first_06),
    .s_ret_tag  (ret_tag_06),
    .s_cfg_data (cfg_data_06),
    .s_cfg_valid(cfg_valid_06),
    .s_scan_en  (scan_en_06),
    .s_scan_in  (scan_06),
    .n_rst_n    (rst_n_07),
    .n_fwd_data (fwd_data_07),
    .n_fwd_valid(fwd_valid_07),
    .n_fwd_first(fwd_first_07),
    .n_fwd_tag  (fwd_tag_07),
    .n_ret_data (ret_data_07),
    .n_ret_valid(ret_valid_07),
    .n_ret_first(ret_first_07),
    .n_ret_tag  (ret_tag_07),
    .n_cfg_data (cfg_data_07),
    .n_cfg_valid(cfg_valid_07),
    .n_scan_en  (scan_en_07),
    .n_scan_out (scan_07)
  );

  mrs_tile u_tile_07 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_07),
    .s_fwd_data (fwd_data_07),
    .s_fwd_valid(fwd_valid_07),
    .s_fwd_first(fwd_first_07),
    .s_fwd_tag  (fwd_tag_07),
    .s_ret_data (ret_data_07),
    .s_ret_valid(ret_valid_07),
    .s_ret_first(ret_first_07),
    .s_ret_tag  (ret_tag_07),
    .s_cfg_data (cfg_data_07),
    .s_cfg_valid(cfg_valid_07),
    .s_scan_en  (scan_en_07),
    .s_scan_in  (scan_07),
    .n_rst_n    (rst_n_08),
    .n_fwd_data (fwd_data_08),
    .n_fwd_valid(fwd_valid_08),
    .n_fwd_first(fwd_first_08),
    .n_fwd_tag  (fwd_tag_08),
    .n_ret_data (ret_data_08),
    .n_ret_valid(ret_valid_08),
    .n_ret_first(ret_first_08),
    .n_ret_tag  (ret_tag_08),
    .n_cfg_data (cfg_data_08),
    .n_cfg_valid(cfg_valid_08),
    .n_scan_en  (scan_en_08),
    .n_scan_out (scan_08)
  );

  mrs_tile u_tile_08 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_08),
    .s_fwd_data (fwd_data_08),
    .s_fwd_valid(fwd_valid_08),
    .s_fwd_first(fwd_first_08),
    .s_fwd_tag  (fwd_tag_08),
    .s_ret_data (ret_data_08),
    .s_ret_valid(ret_valid_08),
    .s_ret_first(ret_first_08),
    .s_ret_tag  (ret_tag_08),
    .s_cfg_data (cfg_data_08),
    .s_cfg_valid(cfg_valid_08),
    .s_scan_en  (scan_en_08),
    .s_scan_in  (scan_08),
    .n_rst_n    (rst_n_09),
    .n_fwd_data (fwd_data_09),
    .n_fwd_valid(fwd_valid_09),
    .n_fwd_first(fwd_first_09),
    .n_fwd_tag  (fwd_tag_09),
    .n_ret_data (ret_data_09),
    .n_ret_valid(ret_valid_09),
    .n_ret_first(ret_first_09),
    .n_ret_tag  (ret_tag_09),
    .n_cfg_data (cfg_data_09),
    .n_cfg_valid(cfg_valid_09),
    .n_scan_en  (scan_en_09),
    .n_scan_out (scan_09)
  );

  mrs_tile u_tile_09 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_09),
    .s_fwd_data (fwd_data_09),
    .s_fwd_valid(fwd_valid_09),
    .s_fwd_first(fwd_first_09),
    .s_fwd_tag  (fwd_tag_09),
    .s_ret_data (ret_data_09),
    .s_ret_valid(ret_valid_09),
    .s_ret_first(ret_first_09),
    .s_ret_tag  (ret_tag_09),
    .s_cfg_data (cfg_data_09),
    .s_cfg_valid(cfg_valid_09),
    .s_scan_en  (scan_en_09),
    .s_scan_in  (scan_09),
    .n_rst_n    (rst_n_10),
    .n_fwd_data (fwd_data_10),
    .n_fwd_valid(fwd_valid_10),
    .n_fwd_first(fwd_first_10),
    .n_fwd_tag  (fwd_tag_10),
    .n_ret_data (ret_data_10),
    .n_ret_valid(ret_valid_10),
    .n_ret_first(ret_first_10),
    .n_ret_tag  (ret_tag_10),
    .n_cfg_data (cfg_data_10),
    .n_cfg_valid(cfg_valid_10),
    .n_scan_en  (scan_en_10),
    .n_scan_out (scan_10)
  );

  mrs_tile u_tile_10 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_10),
    .s_fwd_data (fwd_data_10),
    .s_fwd_valid(fwd_valid_10),
    .s_fwd_first(fwd_first_10),
    .s_fwd_tag  (fwd_tag_10),
    .s_ret_data (ret_data_10),
    .s_ret_valid(ret_valid_10),
    .s_ret_first(ret_first_10),
    .s_ret_tag  (ret_tag_10),
    .s_cfg_data (cfg_data_10),
    .s_cfg_valid(cfg_valid_10),
    .s_scan_en  (scan_en_10),
    .s_scan_in  (scan_10),
    .n_rst_n    (rst_n_11),
    .n_fwd_data (fwd_data_11),
    .n_fwd_valid(fwd_valid_11),
    .n_fwd_first(fwd_first_11),
    .n_fwd_tag  (fwd_tag_11),
    .n_ret_data (ret_data_11),
    .n_ret_valid(ret_valid_11),
    .n_ret_first(ret_first_11),
    .n_ret_tag  (ret_tag_11),
    .n_cfg_data (cfg_data_11),
    .n_cfg_valid(cfg_valid_11),
    .n_scan_en  (scan_en_11),
    .n_scan_out (scan_11)
  );

  mrs_tile u_tile_11 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_11),
    .s_fwd_data (fwd_data_11),
    .s_fwd_valid(fwd_valid_11),
    .s_fwd_first(fwd_first_11),
    .s_fwd_tag  (fwd_tag_11),
    .s_ret_data (ret_data_11),
    .s_ret_valid(ret_valid_11),
    .s_ret_first(ret_first_11),
    .s_ret_tag  (ret_tag_11),
    .s_cfg_data (cfg_data_11),
    .s_cfg_valid(cfg_valid_11),
    .s_scan_en  (scan_en_11),
    .s_scan_in  (scan_11),
    .n_rst_n    (rst_n_12),
    .n_fwd_data (fwd_data_12),
    .n_fwd_valid(fwd_valid_12),
    .n_fwd_first(fwd_first_12),
    .n_fwd_tag  (fwd_tag_12),
    .n_ret_data (ret_data_12),
    .n_ret_valid(ret_valid_12),
    .n_ret_first(ret_first_12),
    .n_ret_tag  (ret_tag_12),
    .n_cfg_data (cfg_data_12),
    .n_cfg_valid(cfg_valid_12),
    .n_scan_en  (scan_en_12),
    .n_scan_out (scan_12)
  );

  mrs_tile u_tile_12 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_12),
    .s_fwd_data (fwd_data_12),
    .s_fwd_valid(fwd_valid_12),
    .s_fwd_first(fwd_first_12),
    .s_fwd_tag  (fwd_tag_12),
    .s_ret_data (ret_data_12),
    .s_ret_valid(ret_valid_12),
    .s_ret_first(ret_first_12),
    .s_ret_tag  (ret_tag_12),
    .s_cfg_data (cfg_data_12),
    .s_cfg_valid(cfg_valid_12),
    .s_scan_en  (scan_en_12),
    .s_scan_in  (scan_12),
    .n_rst_n    (rst_n_13),
    .n_fwd_data (fwd_data_13),
    .n_fwd_valid(fwd_valid_13),
    .n_fwd_first(fwd_first_13),
    .n_fwd_tag  (fwd_tag_13),
    .n_ret_data (ret_data_13),
    .n_ret_valid(ret_valid_13),
    .n_ret_first(ret_first_13),
    .n_ret_tag  (ret_tag_13),
    .n_cfg_data (cfg_data_13),
    .n_cfg_valid(cfg_valid_13),
    .n_scan_en  (scan_en_13),
    .n_scan_out (scan_13)
  );

  mrs_tile u_tile_13 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_13),
    .s_fwd_data (fwd_data_13),
    .s_fwd_valid(fwd_valid_13),
    .s_fwd_first(fwd_first_13),
    .s_fwd_tag  (fwd_tag_13),
    .s_ret_data (ret_data_13),
    .s_ret_valid(ret_valid_13),
    .s_ret_first(ret_first_13),
    .s_ret_tag  (ret_tag_13),
    .s_cfg_data (cfg_data_13),
    .s_cfg_valid(cfg_valid_13),
    .s_scan_en  (scan_en_13),
    .s_scan_in  (scan_13),
    .n_rst_n    (rst_n_14),
    .n_fwd_data (fwd_data_14),
    .n_fwd_valid(fwd_valid_14),
    .n_fwd_first(fwd_first_14),
    .n_fwd_tag  (fwd_tag_14),
    .n_ret_data (ret_data_14),
    .n_ret_valid(ret_valid_14),
    .n_ret_first(ret_first_14),
    .n_ret_tag  (ret_tag_14),
    .n_cfg_data (cfg_data_14),
    .n_cfg_valid(cfg_valid_14),
    .n_scan_en  (scan_en_14),
    .n_scan_out (scan_14)
  );

  mrs_tile u_tile_14 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_14),
    .s_fwd_data (fwd_data_14),
    .s_fwd_valid(fwd_valid_14),
    .s_fwd_first(fwd_first_14),
    .s_fwd_tag  (fwd_tag_14),
    .s_ret_data (ret_data_14),
    .s_ret_valid(ret_valid_14),
    .s_ret_first(ret_first_14),
    .s_ret_tag  (ret_tag_14),
    .s_cfg_data (cfg_data_14),
    .s_cfg_valid(cfg_valid_14),
    .s_scan_en  (scan_en_14),
    .s_scan_in  (scan_14),
    .n_rst_n    (rst_n_15),
    .n_fwd_data (fwd_data_15),
    .n_fwd_valid(fwd_valid_15),
    .n_fwd_first(fwd_first_15),
    .n_fwd_tag  (fwd_tag_15),
    .n_ret_data (ret_data_15),
    .n_ret_valid(ret_valid_15),
    .n_ret_first(ret_first_15),
    .n_ret_tag  (ret_tag_15),
    .n_cfg_data (cfg_data_15),
    .n_cfg_valid(cfg_valid_15),
    .n_scan_en  (scan_en_15),
    .n_scan_out (scan_15)
  );

  mrs_tile u_tile_15 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_15),
    .s_fwd_data (fwd_data_15),
    .s_fwd_valid(fwd_valid_15),
    .s_fwd_first(fwd_first_15),
    .s_fwd_tag  (fwd_tag_15),
    .s_ret_data (ret_data_15),
    .s_ret_valid(ret_valid_15),
    .s_ret_first(ret_first_15),
    .s_ret_tag  (ret_tag_15),
    .s_cfg_data (cfg_data_15),
    .s_cfg_valid(cfg_valid_15),
    .s_scan_en  (scan_en_15),
    .s_scan_in  (scan_15),
    .n_rst_n    (rst_n_16),
    .n_fwd_data (fwd_data_16),
    .n_fwd_valid(fwd_valid_16),
    .n_fwd_first(fwd_first_16),
    .n_fwd_tag  (fwd_tag_16),
    .n_ret_data (ret_data_16),
    .n_ret_valid(ret_valid_16),
    .n_ret_first(ret_first_16),
    .n_ret_tag  (ret_tag_16),
    .n_cfg_data (cfg_data_16),
    .n_cfg_valid(cfg_valid_16),
    .n_scan_en  (scan_en_16),
    .n_scan_out (scan_16)
  );

  mrs_tile u_tile_16 (
    .clk_core   (clk_core),
    .s_rst_n    (rst_n_16),
    .s_fwd_data (fwd_data_16),
    .s_fwd_valid(fwd_valid_16),
    .s_fwd_first(fwd_first_16),
    .s_fwd_tag  (fwd_tag_16),
    .s_ret_data (ret_data_16),
    .s_ret_valid(ret_valid_16),
    .s_ret_first(ret_first_16),
    .s_ret_tag  (ret_tag_16),
    .s_cfg_data (cfg_data_16),
    .s_cfg_valid(cfg_valid_16),
    .s_scan_en  (scan_en_16),
    .s_scan_in  (scan_16),
    .n_rst_n    (),
    .n_fwd_data (),
    .n_fwd_valid(),
    .n_fwd_first(),
    .n_fwd_tag  (),
    .n_ret_data ('0),
    .n_ret_valid('0),
    .n_ret_first('0),
    .n_ret_tag  ('0),
    .n_cfg_data (),
    .n_cfg_valid(),
    .n_scan_en  (),
    .n_scan_out (scan_17)
  );

endmodule
