rtl/common/kk_pkg.sv
rtl/common/block_ram_sdp.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/async_fifo.sv
rtl/link/link_crc_step.sv
rtl/link/link_fifo.sv
rtl/link/link_gearing_start.sv
rtl/link/link_rx_gearing.sv
rtl/link/link_deskew.sv
rtl/link/link_tx_gearing.sv
rtl/link/link_rx.sv
rtl/link/link_tx.sv
rtl/link/link_control.sv
rtl/link/host_link.sv
rtl/core/ingress_free_list.sv
rtl/core/ingress_buffer.sv
rtl/core/payload_copier.sv
rtl/core/reorder_buffer.sv
rtl/core/dispatch_pkg.sv
rtl/core/dispatch_tags.sv
rtl/core/dispatch_age.sv
rtl/core/dispatch_replay.sv
rtl/core/dispatcher.sv
rtl/engine/engine_table.sv
rtl/engine/engine_class_ram.sv
rtl/engine/engine_packet_ram.sv
rtl/engine/engine_table_build.sv
rtl/engine/engine_automaton.sv
rtl/engine/engine_events.sv
rtl/engine/engine.sv
rtl/mem/ecc_inject.sv
rtl/mem/cache_data_bank.sv
rtl/mem/cache_data.sv
rtl/mem/context_store.sv
rtl/reg/staging_ram.sv
rtl/reg/qspi_target.sv
rtl/reg/event_counters.sv
rtl/reg/flash_master.sv
rtl/reg/rule_commit.sv
rtl/reg/register_block.sv
rtl/core/kk_core.sv
rtl/top/clock_gen.sv
rtl/top/reset_gen.sv
rtl/top/kk_top.sv
