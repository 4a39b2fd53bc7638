rtl/reset_sync.sv
rtl/sync_bit.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_64x256.sv
rtl/reg_port.sv
rtl/csr.sv
rtl/loader.sv
rtl/row_counter.sv
rtl/probe.sv
rtl/compactor.sv
rtl/pair_issue.sv
rtl/weight_fetch.sv
rtl/feature_fetch.sv
rtl/mac_lane.sv
rtl/accumulator.sv
rtl/drain.sv
rtl/bislig_sce.sv
