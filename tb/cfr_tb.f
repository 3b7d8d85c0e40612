rtl/cfr.sv
rtl/cfr_cancel.sv
rtl/cfr_class_store.sv
rtl/cfr_clock_gate.sv
rtl/cfr_config_sync.sv
rtl/cfr_egress.sv
rtl/cfr_excess.sv
rtl/cfr_excess_rom.sv
rtl/cfr_grid_buffer.sv
rtl/cfr_ifft.sv
rtl/cfr_ifft_counter.sv
rtl/cfr_ifft_delay.sv
rtl/cfr_ifft_pair.sv
rtl/cfr_ifft_ram_delay.sv
rtl/cfr_ifft_rotator.sv
rtl/cfr_ifft_stage.sv
rtl/cfr_ingress.sv
rtl/cfr_peak_finder.sv
rtl/cfr_reset_sync.sv
rtl/cfr_ring_node.sv
rtl/cfr_sequencer.sv
rtl/cfr_sram_256x128.sv
rtl/cfr_sram_256x256.sv
rtl/cfr_sram_256x64.sv
rtl/cfr_sram_rf128x64.sv
rtl/cfr_sram_rf64x64.sv
rtl/cfr_strobe.sv
rtl/cfr_sync.sv
rtl/cfr_tone_gen.sv
rtl/cfr_tone_sum.sv
rtl/cfr_twiddle_rom.sv
rtl/cfr_twiddle_table.sv
tb/macros/fakeram7_256x256.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeregfile_64x64.sv
tb/cells/AO22x1_ASAP7_75t_L.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tb/cells/INVx1_ASAP7_75t_L.sv
tb/cfr_tb.sv
