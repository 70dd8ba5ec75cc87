models/asap7_cells.sv
models/fakeram7_256x32.sv
models/fakeram7_64x256.sv
models/fakeram7_64x28.sv
models/fakeram_256x64.sv
models/fakeregfile_128x64.sv
rtl/a1/amagasaki_scr.sv
rtl/a1/scr_beam_sched.sv
rtl/scr_clock_gate.sv
rtl/scr_core_bridge.sv
rtl/scr_dci_extract.sv
rtl/scr_rate_recovery.sv
rtl/a1/scr_regbank.sv
rtl/scr_reset_sync.sv
rtl/scr_rr_control.sv
rtl/scr_rr_gather.sv
rtl/scr_rr_gold.sv
rtl/scr_rr_ingest.sv
rtl/scr_rr_queue.sv
rtl/scr_rr_sequencer.sv
rtl/scr_rr_slot_buffers.sv
rtl/scr_scl_decoder.sv
rtl/scr_scl_mask.sv
rtl/scr_scl_pe.sv
rtl/scr_scl_sorter.sv
rtl/d0/scr_sram_128x64.sv
rtl/d0/scr_sram_256x32.sv
rtl/d0/scr_sram_256x64.sv
rtl/d0/scr_sram_64x256.sv
rtl/d0/scr_sram_64x28.sv
rtl/scr_xt_pattern_rom.sv
rtl/scr_xt_post.sv
rtl/scr_xt_result_queue.sv
rtl/scr_xt_traceback.sv
tb/scr_tb_pkg.sv
tb/scr_tb_beam_check.sv
tb_a1/amagasaki_scr_a1_tb.sv
