rtl/common/bkh_pkg.sv
rtl/common/bkh_clock_gate.sv
rtl/common/bkh_sram_line.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeram_256x128.sv
rtl/slice/bkh_slice_input.sv
rtl/slice/bkh_slice_packer.sv
rtl/slice/bkh_slice_prefetch.sv
rtl/slice/bkh_slice_line.sv
rtl/slice/bkh_slice_sequencer.sv
rtl/slice/bkh_slice_window.sv
rtl/slice/bkh_slice_span.sv
rtl/slice/bkh_slice_disc.sv
rtl/slice/bkh_slice_scale.sv
rtl/slice/bkh_slice_result.sv
rtl/slice/bkh_slice.sv
tb/unit/slice_unit_tb.sv
