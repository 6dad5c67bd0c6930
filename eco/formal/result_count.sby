[tasks]
prove
wrap
binary

[options]
prove: mode prove
binary: mode prove
wrap: mode cover
depth 4
timeout 300

[engines]
smtbmc z3

[script]
~binary: read_slang --top result_count_check mrs_core_status.sv result_count_check.sv
binary: read_slang --top result_count_check -DSTATUS_MODULE=binary_count binary_count.sv result_count_check.sv
prep -top result_count_check

[files]
mrs_core_status.sv
result_count_check.sv
binary_count.sv
