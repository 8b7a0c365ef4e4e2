`timescale 1ns/1ps
// Gate watches bound into every gated unit of both boards.
module fap_tb_gate_binds;

  // CLIENT PORT RECEIVE
  // The descriptor queue's flops are named through the instance, so their widths are written out.
  bind fap_client_rx fap_tb_gate_check #(
    .WIDTH($bits({state, frame_class_q, count_q, crc_q, stamp_q, error_q, full_q, vlan_q, ecpri_q, roe_q, pack_data,
           pack_addr, pack_valid, pack_full, pack_sof, final_pending, final_last, alloc_ptr, commit_ptr,
           tail_ptr, cmpl_valid, cmpl_desc, fate_q, head_valid, head_desc}) + 94),
    .REQUESTS(3), .UNIT("client"), .INDEX(PORT)
  ) u_gate_check (
    .clk, .rst_n, .clock_on,
    .state({state, frame_class_q, count_q, crc_q, stamp_q, error_q, full_q, vlan_q, ecpri_q, roe_q, pack_data,
        pack_addr, pack_valid, pack_full, pack_sof, final_pending, final_last, alloc_ptr, commit_ptr, tail_ptr,
        cmpl_valid, cmpl_desc, fate_q, head_valid, head_desc, u_queue.wr_index, u_queue.upper_pending,
        u_queue.upper_half, u_queue.rd_index, u_queue.fetch_state, u_queue.stage_valid, u_queue.lower_half}),
    .requests({mem_wr_en, u_queue.mem_wr_en, u_queue.mem_rd_en})
  );

  // CLIENT TRANSMIT
  bind fap_client_tx fap_tb_gate_check #(
    .WIDTH($bits({phase, gap_left, gap_term, frame_words, a_valid, a_lanes, h_valid, h_lane, h_lanes, h_final,
                  a_data, a_eof, a_last, a_error, h_data, h_eof, h_last, h_error, o_valid, s_valid, o_lane,
                  s_lane, word_room})),
    .REQUESTS(1), .UNIT("transmit")
  ) u_gate_check (
    .clk, .rst_n, .clock_on,
    .state({phase, gap_left, gap_term, frame_words, a_valid, a_lanes, h_valid, h_lane, h_lanes, h_final, a_data,
            a_eof, a_last, a_error, h_data, h_eof, h_last, h_error, o_valid, s_valid, o_lane, s_lane, word_room}),
    .requests(1'b0)
  );

  // QUEUE MANAGER
  bind fap_queue_manager fap_tb_gate_queue #(
    .SCALAR_BITS($bits({wr_valid, wr_queue, wr_word, wr_words, wr_stamp, wr_cap_ok, wr_room_ok, in_active, in_store,
                 in_queue, in_cell, in_first, in_half, in_words, in_count, in_stamp, resolve, commit_go,
                 commit_queue, commit_long, commit_second, discard_state, discard_queue, withdrawn, seq_active,
                 seq_data_left, seq_half, seq_cell, seq_pf_left, seq_pf_cell, seq_queue, seq_pf_link, pf_active,
                 pf_word, pf_queue, pf_link, prefetching, tag_read, tag_data, read_raw, out_more, out_left,
                 out_second, out_queue, out_error, head_valid, head_ready, head_error, next_valid, next_pending,
                 order_next, stale, age_scan, commit_free_valid, commit_free, commit_free_queue,
                 discard_free_valid, discard_free, discard_free_queue, init_done, init_count, free_head,
                 free_tail, free_cells, reserved, after_valid, after_first, drop_valid, drop_port, drop_reason,
                 late_valid, late_queue, alloc_read, chase_read, ring_read, alloc_mask, chase_mask,
                 rebuild_state, fence_settled, walk_queue, walk_left, walk_gap, commit_midhaul, commit_first,
                 head_bank, next_ready, next_error, midhaul_cells, pf_next, pf_link_next, out_bank, young, mh_open,
                 mh_queue, mh_words, mh_assigned, mh_cell, mh_second, mh_link, mh_link_pending, mh_error,
                 mh_buffer_next, mh_buffer_word, mh_buffer_last, mh_bank, commit_slots, head_enqueue, next_enqueue,
                 head_enqueue_lost, next_enqueue_lost, due, fetch_wr_en, fetch_wr_addr, fetch_wr_data, tag_fetch_read,
                 tag_fetch_data, fetch_raw, fetch_chase_read, fetch_chase_mask}))
  ) u_gate_check (
    .clk, .rst_n, .clock_on,
    .scalars({wr_valid, wr_queue, wr_word, wr_words, wr_stamp, wr_cap_ok, wr_room_ok, in_active, in_store, in_queue,
         in_cell, in_first, in_half, in_words, in_count, in_stamp, resolve, commit_go, commit_queue,
         commit_long, commit_second, discard_state, discard_queue, withdrawn, seq_active, seq_data_left,
         seq_half, seq_cell, seq_pf_left, seq_pf_cell, seq_queue, seq_pf_link, pf_active, pf_word, pf_queue,
         pf_link, prefetching, tag_read, tag_data, read_raw, out_more, out_left, out_second, out_queue,
         out_error, head_valid, head_ready, head_error, next_valid, next_pending, order_next, stale, age_scan,
         commit_free_valid, commit_free, commit_free_queue, discard_free_valid, discard_free,
         discard_free_queue, init_done, init_count, free_head, free_tail, free_cells, reserved, after_valid,
         after_first, drop_valid, drop_port, drop_reason, late_valid, late_queue, alloc_read, chase_read, ring_read,
         alloc_mask, chase_mask, rebuild_state, fence_settled, walk_queue, walk_left, walk_gap, commit_midhaul,
         commit_first, head_bank, next_ready, next_error, midhaul_cells, pf_next, pf_link_next, out_bank, young,
         mh_open, mh_queue, mh_words, mh_assigned, mh_cell, mh_second, mh_link, mh_link_pending, mh_error,
         mh_buffer_next, mh_buffer_word, mh_buffer_last, mh_bank, commit_slots, head_enqueue, next_enqueue,
         head_enqueue_lost, next_enqueue_lost, due, fetch_wr_en, fetch_wr_addr, fetch_wr_data, tag_fetch_read,
         tag_fetch_data, fetch_raw, fetch_chase_read, fetch_chase_mask}),
    .requests({data_wr_en, data_rd_en, link_wr_en, alloc_rd_en, chase_rd_en, ring_wr_en, ring_rd_en, fetch_wr_en,
               fetch_rd_en, fetch_chase_rd_en}),
    .head_first, .head_last, .head_words, .head_order, .head_stamp, .head_second, .head_since,
    .next_first, .next_last, .next_words, .next_order, .next_stamp, .next_second, .ring_wr_ptr, .ring_rd_ptr,
    .occupancy, .head_buffer, .spare_buffer
  );

  // TRACE CAPTURE, core side
  bind fap_trace fap_tb_gate_check #(
    .WIDTH($bits({event_lost_seen, slot_full, slot_time[0], slot_time[1], slot_time[2], slot_time[3], slot_time[4],
           slot_time[5], slot_time[6], slot_time[7], slot_time[8], slot_time[9], slot_body[0], slot_body[1],
           slot_body[2], slot_body[3], slot_body[4], slot_body[5], slot_body[6], slot_body[7], slot_body[8],
           slot_body[9], upper_valid, last_upper, lost_since_marker,
           loss_pending, client_after})),
    .REQUESTS(1), .UNIT("capture")
  ) u_capture_check (
    .clk, .rst_n, .clock_on(capture_on),
    .state({event_lost_seen, slot_full, slot_time[0], slot_time[1], slot_time[2], slot_time[3], slot_time[4],
        slot_time[5], slot_time[6], slot_time[7], slot_time[8], slot_time[9], slot_body[0], slot_body[1],
        slot_body[2], slot_body[3], slot_body[4], slot_body[5], slot_body[6], slot_body[7], slot_body[8],
        slot_body[9], upper_valid, last_upper, lost_since_marker,
           loss_pending, client_after}),
    .requests(1'b0)
  );

  // TRACE CAPTURE, HyperRAM side
  bind fap_trace fap_tb_gate_check #(
    .WIDTH($bits({entry_valid, entry, fifo_write_pointer, fifo_read_pointer, available, head_valid, fifo_read_pending,
           write_record, write_pointer, wrapped, flush_count, flush_due, write_left})),
    .REQUESTS(2), .UNIT("record")
  ) u_record_check (
    .clk(hram_clk), .rst_n(hram_local_rst_n), .clock_on(record_on),
    .state({entry_valid, entry, fifo_write_pointer, fifo_read_pointer, available, head_valid, fifo_read_pending,
        write_record, write_pointer, wrapped, flush_count, flush_due, write_left}),
    .requests({fifo_write, fifo_read})
  );

endmodule
