`verilator_config

// clocks and resets
public_flat_rd -module "ssa_top" -var "clk_core"
public_flat_rd -module "ssa_top" -var "clk_sample"
public_flat_rd -module "ssa_top" -var "rst_core"
public_flat_rd -module "ssa_top" -var "rst_sample"
public_flat_rd -module "ssa_top" -var "rst_core_half"

// receiver output
public_flat_rd -module "ssa_top" -var "sample_strobe"
public_flat_rd -module "ssa_top" -var "sample_phase"
public_flat_rd -module "ssa_top" -var "sample_error"
public_flat_rd -module "ssa_top" -var "sample_locked"
public_flat_rd -module "ssa_top" -var "sample_index"
public_flat_rd -module "ssa_top" -var "fault"
public_flat_rd -module "ssa_top" -var "fault_epoch"

// channel retunes and rings
public_flat_rd -module "ssa_top" -var "retune_valid"
public_flat_rd -module "ssa_top" -var "retune"
public_flat_rd -module "ssa_top" -var "ring_ready"
public_flat_rd -module "ssa_top" -var "ring_overrun"
public_flat_rd -module "ssa_top" -var "ring_read_enable"
public_flat_rd -module "ssa_top" -var "ring_release"

// averaging unit
public_flat_rd -module "ssa_top" -var "bin_valid"
public_flat_rd -module "ssa_top" -var "bin_ready"
public_flat_rd -module "ssa_top" -var "tap_valid"
public_flat_rd -module "ssa_top" -var "tap_bin"
public_flat_rd -module "ssa_top" -var "tap_sum"
public_flat_rd -module "ssa_top" -var "tap_first"
public_flat_rd -module "ssa_top" -var "tap_last"
public_flat_rd -module "ssa_top" -var "tap_tag"
public_flat_rd -module "ssa_top" -var "average_done"
public_flat_rd -module "ssa_top" -var "average_void"
public_flat_rd -module "ssa_top" -var "average_channel"

// register bus
public_flat_rw -module "ssa_top" -var "bus_request"
public_flat_rd -module "ssa_top" -var "bus_response"

// reset sequencer and register bridge, for the first-cycle access
public_flat_rd -module "ssa_sample_sequencer" -var "done_core"
public_flat_rd -module "ssa_sync" -var "stage"
public_flat_rd -module "ssa_sample_sequencer" -var "state"
public_flat_rd -module "ssa_sample_bridge" -var "state"

// clock monitor window and silence, to place a front-end clock stop
public_flat_rd -module "ssa_clock_monitor" -var "window_timer"
public_flat_rd -module "ssa_clock_monitor" -var "silence"

// ring fill and completed frames, averaging passes, for the long run
public_flat_rd -module "ssa_frame_ring" -var "complete_count"
public_flat_rd -module "ssa_frame_ring" -var "used"
public_flat_rd -module "ssa_frame_ring" -var "any_live_held"
public_flat_rd -module "ssa_avg" -var "state"
public_flat_rd -module "ssa_avg" -var "mode"

// Ethernet resets and the ports behind them, for the reset cases
public_flat_rd -module "ssa_top" -var "rst_eth_tx"
public_flat_rd -module "ssa_top" -var "plls_locked"
public_flat_rd -module "ssa_top" -var "mailbox_ready"
public_flat_rd -module "ssa_top" -var "mailbox_send"
public_flat_rd -module "ssa_eth_fabric" -var "clk_eth_rx"
public_flat_rd -module "ssa_eth_fabric" -var "clk_eth_tx"
public_flat_rd -module "ssa_eth_fabric" -var "rst_rx"
public_flat_rd -module "ssa_eth_fabric" -var "rst_rx_core_half"
public_flat_rd -module "ssa_eth_fabric" -var "rst_tx"
public_flat_rd -module "ssa_eth_fabric" -var "rst_tx_core_half"
public_flat_rd -module "ssa_eth_fifo" -var "accept"
public_flat_rd -module "ssa_eth_fifo" -var "take"
public_flat_rd -module "ssa_eth_watchdog" -var "state"

// FFT reader, mailboxes, averages in progress and declarations, for the clock stop cases
public_flat_rd -module "ssa_fft_reader" -var "state"
public_flat_rd -module "ssa_fft_reader" -var "channel"
public_flat_rd -module "ssa_fft_reader" -var "position"
public_flat_rd -module "ssa_retune_mailbox" -var "request"
public_flat_rd -module "ssa_retune_mailbox" -var "acknowledge"
public_flat_rd -module "ssa_avg" -var "acc_valid"
public_flat_rd -module "ssa_disc" -var "push_valid"
public_flat_rd -module "ssa_disc" -var "push_bin"
public_flat_rd -module "ssa_disc" -var "judge_id"
public_flat_rd -module "ssa_disc" -var "slot_id"
public_flat_rd -module "ssa_disc" -var "judge_channel"
public_flat_rd -module "ssa_disc" -var "abandoned"
public_flat_rw -module "ssa_eth_mdio" -var "timer"
public_flat_rd -module "ssa_eth_mdio" -var "phase"

// averaging unit's own bus response, for the aimed holds
public_flat_rd -module "ssa_avg" -var "bus_response"

// spur list, judgements, the scheduler's port and result writes, and the
// receiver's training, for the search cases
public_flat_rd -module "ssa_top" -var "record_valid"
public_flat_rd -module "ssa_top" -var "record_ready"
public_flat_rd -module "ssa_top" -var "judged_valid"
public_flat_rd -module "ssa_top" -var "judged_channel"
public_flat_rd -module "ssa_top" -var "judged_complete"
public_flat_rd -module "ssa_top" -var "delay_move"
public_flat_rd -module "ssa_sched" -var "bus_select"
public_flat_rd -module "ssa_sched" -var "bus_request"
public_flat_rd -module "ssa_sched" -var "bus_response"
public_flat_rd -module "ssa_sched" -var "finish_write"
public_flat_rd -module "ssa_sched" -var "drop_finish"
public_flat_rd -module "ssa_sched" -var "finish_address"
public_flat_rd -module "ssa_receiver" -var "state"

// both sides of the bus stage, the decoder's selects and a slave's ready held late, for the bus cases
public_flat_rd -module "ssa_top" -var "staged_request"
public_flat_rd -module "ssa_top" -var "staged_response"
public_flat_rd -module "ssa_top" -var "avg_select"
public_flat_rd -module "ssa_top" -var "sched_select"
public_flat_rd -module "ssa_top" -var "bridge_select"
public_flat_rd -module "ssa_top" -var "rx_core_select"
public_flat_rw -module "ssa_avg" -var "bus_response"
public_flat_rw -module "ssa_sample_bridge" -var "response"

// channel tunings as the reader and the averaging unit see them, and the
// scheduler's candidate starts, for the cancel cases
public_flat_rd -module "ssa_top" -var "current_tuning"
public_flat_rd -module "ssa_top" -var "candidate_start"
