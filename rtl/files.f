rtl/bank.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/l1a_port.sv
rtl/channel_index.sv
rtl/ingest_channel.sv
rtl/bank_writer.sv
rtl/trigger_table.sv
rtl/read_crossbar.sv
rtl/gather_engine.sv
rtl/reg_port.sv
rtl/reg_file.sv
rtl/roir.sv
