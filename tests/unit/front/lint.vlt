`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule BLKSEQ -file "*tb_*"
lint_off -rule PROCASSINIT -file "*tb_*"
lint_off -rule SYNCASYNCNET -file "*tb_*"
lint_off -rule UNUSEDSIGNAL -file "*tb_*"
lint_off -rule UNUSEDPARAM -file "*/lapwing_pkg.sv"
