rtl/common/soria_pkg.sv
rtl/common/soria_hash_pkg.sv
rtl/common/soria_sync.sv
rtl/common/soria_clock_gate.sv
rtl/common/soria_sram.sv
rtl/bank/soria_bank_arbiter.sv
rtl/bank/soria_bank_clear.sv
rtl/bank/soria_bank_compare.sv
rtl/bank/soria_bank_event.sv
rtl/bank/soria_bank_pipeline.sv
rtl/bank/soria_bank_queue.sv
rtl/bank/soria_bank_rescale.sv
rtl/bank/soria_bank_table_write.sv
rtl/bank/soria_bank_ways.sv
rtl/bank/soria_bank.sv
rtl/top/soria_bridge_core.sv
rtl/top/soria_bridge_fab.sv
rtl/top/soria_counters.sv
rtl/top/soria_crossbar.sv
rtl/top/soria_egress.sv
rtl/top/soria_event_counter.sv
rtl/top/soria_ingress.sv
rtl/top/soria_reset.sv
rtl/top/soria_spine.sv
rtl/top/soria_fh.sv
model/fakeram_256x128.sv
model/ICGx1_ASAP7_75t_R.sv
model/soria_model_pkg.sv
