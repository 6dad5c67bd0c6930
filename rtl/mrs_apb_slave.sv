module mrs_apb_slave
  import mrs_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        core_in_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        ctrl_load,
  output logic        push_request,
  output logic [31:0] push_data,
  input  logic        push_ack,
  input  logic        push_error,
  input  logic        core_loaded,
  input  logic        core_accepting
);

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] CFG_DATA_ADDR = 12'h008;
  localparam logic [11:0] INFO_ADDR = 12'h00C;

  localparam logic [2:0] ERROR_NONE = 3'd0;
  localparam logic [2:0] ERROR_ACCESS = 3'd1;
  localparam logic [2:0] ERROR_NOT_LOADING = 3'd2;
  localparam logic [2:0] ERROR_CORE_RESET = 3'd3;
  localparam logic [2:0] ERROR_OVERFLOW = 3'd4;

  localparam logic [31:0] INFO_VALUE = {4'b0, 8'(TILES), 4'(LANES), 16'(CHAIN_WORDS)};

  typedef enum logic [1:0] {
    IDLE,
    PUSH_ARM,
    PUSH_WAIT
  } state_t;

  state_t      state;
  logic        start;
  logic        full_write;
  logic        ack_seen;
  logic        error_seen;
  logic        loaded_seen;
  logic        accepting_seen;
  logic [2:0]  error_cause;
  logic [2:0]  access_error;
  logic        push_start;
  logic [31:0] read_data;

  // core status and push acknowledge
  // Reads "acknowledge high" in reset, so a request starts only after a real low. The error flag is
  // set a core cycle before the acknowledge rises and holds until it falls.
  mrs_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk     (pclk),
    .rst     (apb_reset),
    .async_in(push_ack),
    .sync_out(ack_seen)
  );

  mrs_sync u_error_sync (
    .clk     (pclk),
    .rst     (apb_reset),
    .async_in(push_error),
    .sync_out(error_seen)
  );

  mrs_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk     (pclk),
    .rst     (apb_reset),
    .async_in({core_accepting, core_loaded}),
    .sync_out({accepting_seen, loaded_seen})
  );

  // decode
  // A transfer starts on psel alone, so an access left waiting through a reset is still answered.
  assign start = state == IDLE && apb_psel && !apb_pready;
  assign full_write = apb_pwrite && apb_pstrb == 4'hf;

  always_comb begin
    access_error = ERROR_NONE;
    push_start = 1'b0;
    read_data = '0;
    case (apb_paddr)
      CTRL_ADDR: begin
        read_data = {31'b0, ctrl_load};
        if (apb_pwrite && !full_write) begin
          access_error = ERROR_ACCESS;
        end
      end
      STATUS_ADDR: begin
        read_data = {25'b0, error_cause, 1'b0, core_in_reset, accepting_seen, loaded_seen};
        if (apb_pwrite) begin
          access_error = ERROR_ACCESS;
        end
      end
      CFG_DATA_ADDR: begin
        if (apb_pwrite && !full_write) begin
          access_error = ERROR_ACCESS;
        end else if (apb_pwrite && core_in_reset) begin
          access_error = ERROR_CORE_RESET;
        end else if (apb_pwrite && !ctrl_load) begin
          access_error = ERROR_NOT_LOADING;
        end else if (apb_pwrite) begin
          push_start = 1'b1;
        end
      end
      INFO_ADDR: begin
        read_data = INFO_VALUE;
        if (apb_pwrite) begin
          access_error = ERROR_ACCESS;
        end
      end
      default: begin
        access_error = ERROR_ACCESS;
      end
    endcase
  end

  // transfer and push handshake
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      ctrl_load <= 1'b0;
      push_request <= 1'b0;
      error_cause <= ERROR_NONE;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (state == IDLE) begin
        if (start && push_start) begin
          state <= PUSH_ARM;
        end else if (start) begin
          apb_pready <= 1'b1;
          apb_pslverr <= access_error != ERROR_NONE;
          if (access_error != ERROR_NONE) begin
            error_cause <= access_error;
          end else if (apb_pwrite && apb_paddr == CTRL_ADDR) begin
            ctrl_load <= apb_pwdata[0];
          end
        end
      end else if (state == PUSH_ARM) begin
        if (core_in_reset) begin
          state <= IDLE;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          error_cause <= ERROR_CORE_RESET;
        end else if (!ack_seen) begin
          state <= PUSH_WAIT;
          push_request <= 1'b1;
        end
      end else if (core_in_reset || ack_seen) begin
        state <= IDLE;
        push_request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= core_in_reset || error_seen;
        if (core_in_reset) begin
          error_cause <= ERROR_CORE_RESET;
        end else if (error_seen) begin
          error_cause <= ERROR_OVERFLOW;
        end
      end
    end
  end

  // push word, held while the request is high
  always_ff @(posedge pclk) begin
    if (start && push_start) begin
      push_data <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      apb_prdata <= apb_pwrite ? '0 : read_data;
    end
  end

endmodule
