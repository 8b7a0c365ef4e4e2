// Trunk receive MAC, destination lookup, downlink buffer and the eight client transmitters.
module fap_trunk_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  now,
  // register port
  input  logic         reg_phase,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_rdata,
  // trunk words from the LVDS receive bridge
  input  logic         rx_valid,
  input  logic [269:0] rx_word,
  input  logic         rx_flush,
  // client transmit words to the RGMII bridges
  output logic [7:0]   tx_valid,
  output logic [31:0]  tx_data [8],
  output logic [3:0]   tx_ctrl [8],
  input  logic [7:0]   tx_ready,
  input  logic [7:0]   port_is_fronthaul,
  input  logic [7:0]   port_is_midhaul,
  output logic [7:0]   port_class_ready     // the downlink allows a class write to port p
);

  import fap_pkg::*;

  localparam int BUFFER_WORDS = 1024;
  localparam int PAGES        = 128;   // of 8 words

  localparam logic [1:0] MIDHAUL_KIND = 2'd3;

  logic unused_inputs;
  assign unused_inputs = ^{now, rx_word[269:266]};

  // INPUT
  logic         in_valid, in_midhaul, in_flush;
  logic [265:0] in_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_midhaul <= 1'b0;
      in_flush   <= 1'b0;
    end else begin
      in_valid   <= rx_valid && rx_word[KIND_LSB +: 2] == KIND_DATA;
      in_midhaul <= rx_valid && rx_word[KIND_LSB +: 2] == MIDHAUL_KIND;
      in_flush   <= rx_flush;
    end
  end

  always_ff @(posedge clk) in_word <= rx_word[265:0];

  // FRAMING
  // Idle words and gaps inside a frame are skipped. A start word inside a frame, or a flush, ends the
  // frame in progress as an abort. Data words outside a frame are ignored.
  logic       in_sof, in_eof, in_error;
  logic [4:0] in_last;
  logic       framing;
  logic [5:0] frame_index;
  logic       frame_error;
  logic       word_ok, abort_now, error_now;
  logic [5:0] index_now;

  always_comb begin
    in_sof    = in_word[SOF_BIT];
    in_eof    = in_word[EOF_BIT];
    in_last   = in_word[LAST_LSB +: 5];
    in_error  = in_word[ERR_BIT];
    word_ok   = in_valid && !in_flush && (in_sof || framing);
    abort_now = framing && (in_flush || (in_valid && in_sof));
    index_now = in_sof ? 6'd0 : frame_index;
    error_now = in_error || (!in_sof && frame_error);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing     <= 1'b0;
      frame_index <= '0;
      frame_error <= 1'b0;
    end else if (in_flush) begin
      framing <= 1'b0;
    end else if (word_ok) begin
      framing     <= !in_eof;
      frame_index <= (index_now == 6'(MAX_WORDS)) ? index_now : index_now + 1'b1;
      frame_error <= error_now;
    end
  end

  // MIDHAUL FRAMING
  // Kind 3 words have a context of their own, so the midhaul frame is suspended while kind 1 frames
  // pass and resumes at its next kind 3 word.
  logic       midhaul_framing;
  logic [5:0] midhaul_index;
  logic       midhaul_error;
  logic       midhaul_flushed;
  logic       orphan_run;
  logic       midhaul_start, stomp_cut;
  logic       midhaul_ok, midhaul_abort, midhaul_error_now, orphan_now;
  logic [5:0] midhaul_index_now;

  // A kind 1 stomp outside a kind 1 frame may be a midhaul word that failed its check code on the link,
  // so it ends the midhaul frame as an error word of that frame.
  always_comb begin
    midhaul_start     = in_midhaul && !in_flush && in_sof;
    stomp_cut         = in_valid && !in_flush && !framing && !in_sof && in_eof && in_error && midhaul_framing;
    midhaul_ok        = (in_midhaul && !in_flush && (in_sof || midhaul_framing)) || stomp_cut;
    midhaul_abort     = midhaul_flushed || (midhaul_framing && midhaul_start);
    midhaul_index_now = midhaul_start ? 6'd0 : midhaul_index;
    midhaul_error_now = in_error || (!midhaul_start && midhaul_error);
    orphan_now        = in_midhaul && !in_flush && !in_sof && !midhaul_framing && !orphan_run;
  end

  // The flush drops the midhaul frame a cycle after the kind 1 frame, so the write side never returns
  // the pages of both contexts in one cycle. The kind 1 context has no frame open in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      midhaul_framing <= 1'b0;
      midhaul_index   <= '0;
      midhaul_error   <= 1'b0;
      midhaul_flushed <= 1'b0;
      orphan_run      <= 1'b0;
    end else begin
      midhaul_flushed <= in_flush && midhaul_framing;

      if (in_flush) begin
        midhaul_framing <= 1'b0;
      end else if (midhaul_ok) begin
        midhaul_framing <= !in_eof;
        midhaul_index   <= (midhaul_index_now == 6'(MAX_WORDS)) ? midhaul_index_now : midhaul_index_now + 1'b1;
        midhaul_error   <= midhaul_error_now;
      end

      if (midhaul_start)   orphan_run <= 1'b0;
      else if (orphan_now) orphan_run <= 1'b1;
    end
  end

  // PIPELINE TO THE BUFFER WRITE
  typedef struct packed {
    logic       valid;
    logic       midhaul;     // the word belongs to the midhaul frame
    logic       sof;
    logic       eof;
    logic       ended;       // the kind 1 frame in progress stops without its end word
    logic       midhaul_ended;
    logic [5:0] index;
    logic [4:0] last;
    logic       error;
    logic       oversize;
    logic       runt;
  } stage_t;

  // Stage 1 feeds the FCS and the lookup, whose results meet the word again at the write stage.
  stage_t       stage1, stage2, stage3, stage_write;
  logic [255:0] data1, data2, data3, data_write;
  logic [5:0]   stage_index;
  logic         event_kind3_orphan;

  assign stage_index = midhaul_ok ? midhaul_index_now : index_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1       <= '0;
      stage2       <= '0;
      stage3       <= '0;
      stage_write  <= '0;
      event_kind3_orphan <= 1'b0;
    end else begin
      stage1.valid         <= word_ok || midhaul_ok;
      stage1.midhaul       <= midhaul_ok;
      stage1.sof           <= in_sof;
      stage1.eof           <= in_eof;
      stage1.ended         <= abort_now;
      stage1.midhaul_ended <= midhaul_abort;
      stage1.index         <= stage_index;
      stage1.last          <= in_last;
      stage1.error         <= midhaul_ok ? midhaul_error_now : error_now;
      stage1.oversize      <= stage_index > 6'd47 || (stage_index == 6'd47 && in_last > 5'd17);
      stage1.runt          <= stage_index == 6'd0 || (stage_index == 6'd1 && in_last != 5'd31);
      stage2               <= stage1;
      stage3               <= stage2;
      stage_write          <= stage3;
      event_kind3_orphan   <= orphan_now;
    end
  end

  // Bytes after the last one of an end word are cleared for the FCS, with a synchronous reset on
  // each byte's flops.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++) begin
      if (in_eof && 5'(b) > in_last) data1[8*b +: 8] <= 8'h00;
      else                           data1[8*b +: 8] <= in_word[8*b +: 8];
    end
    data2      <= data1;
    data3      <= data2;
    data_write <= data3;
  end

  // FCS AND LOOKUP
  logic fcs_valid, fcs_good;

  fap_trunk_rx_fcs u_fcs (
    .clk, .rst_n,
    .word_valid(stage1.valid), .word_sof(stage1.sof), .word_eof(stage1.eof),
    .word_last(stage1.last), .word_midhaul(stage1.midhaul), .word_data(data1),
    .result_valid(fcs_valid), .result_good(fcs_good)
  );

  logic        table_write, table_read;
  logic [4:0]  table_index;
  logic [51:0] staged_entry, read_entry;
  logic        lookup_valid, lookup_hit;
  logic [2:0]  lookup_port;
  logic        table_check, table_repair, table_inject_write;
  logic [31:0] table_inject_status;
  logic        write_hit;
  logic [2:0]  write_port;

  fap_trunk_rx_lookup u_lookup (
    .clk, .rst_n,
    .write_en(table_write), .write_index(table_index), .write_entry(staged_entry),
    .read_en(table_read), .read_index(table_index), .read_entry,
    .key_valid(stage1.valid && stage1.sof), .key(data1[47:0]),
    .result_valid(lookup_valid), .result_hit(lookup_hit), .result_port(lookup_port),
    .result_error(table_check), .repair_event(table_repair),
    .inject_arm(table_inject_write), .inject_data(reg_wdata[17:0]), .inject_status(table_inject_status)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hit  <= 1'b0;
      write_port <= '0;
    end else begin
      write_hit  <= lookup_valid && lookup_hit;
      write_port <= lookup_port;
    end
  end

  // BUFFER WRITE
  stage_t    w;
  fap_word_t write_word;

  assign w = stage_write;

  always_comb begin
    write_word      = '0;
    write_word.data = data_write;
    write_word.kind = KIND_DATA;
    write_word.sof  = w.sof;
    write_word.eof  = w.eof;
    write_word.last = w.eof ? w.last : 5'd31;
  end

  logic [7:0]   cap_pages [8];
  logic [7:0]   reserve_pages;
  logic         reserve_idle;
  logic [3:0]   fronthaul_ports;
  logic         buffer_write;
  logic [9:0]   buffer_write_address;
  logic [287:0] buffer_write_data;
  logic         next_write;
  logic [6:0]   next_write_address, next_write_page;
  logic         commit_valid;
  logic [2:0]   commit_port;
  logic         commit_fronthaul;
  logic [6:0]   commit_first, commit_last;
  logic [10:0]  commit_bytes;
  logic         free_valid;
  logic [6:0]   free_page;
  logic [2:0]   free_port;
  logic         free_fronthaul;
  logic         event_frame, event_miss, event_abort, event_error, event_runt, event_oversize,
                event_fcs, event_no_room;
  logic [2:0]   event_port;
  logic         event_kind3_frame, event_kind3_abort;
  logic [7:0]   midhaul_guard;
  logic [7:0]   port_pages [8];
  logic [7:0]   shared_size, shared_used, free_pages;

  fap_trunk_rx_write u_write (
    .clk, .rst_n,
    .word_valid(w.valid), .word_midhaul(w.midhaul), .word_sof(w.sof), .word_eof(w.eof), .word_abort(w.ended),
    .word_midhaul_abort(w.midhaul_ended),
    .word_index(w.index), .word_last(w.last), .word(write_word),
    .word_hit(write_hit), .word_port(write_port),
    .word_error(w.error), .word_oversize(w.oversize), .word_runt(w.runt),
    .word_good(fcs_valid && fcs_good),
    .port_is_fronthaul, .port_is_midhaul, .cap_pages, .reserve_pages, .midhaul_guard,
    .class_ready(port_class_ready), .reserve_idle,
    .fronthaul_ports,
    .buffer_write, .buffer_address(buffer_write_address), .buffer_data(buffer_write_data),
    .next_write, .next_address(next_write_address), .next_page(next_write_page),
    .commit_valid, .commit_port, .commit_fronthaul, .commit_first, .commit_last, .commit_bytes,
    .free_valid, .free_page, .free_port, .free_fronthaul,
    .event_frame, .event_miss, .event_abort, .event_error, .event_runt, .event_oversize,
    .event_fcs, .event_no_room, .event_port, .event_kind3_frame, .event_kind3_abort,
    .port_pages, .shared_size, .shared_used, .free_pages
  );

  // DOWNLINK BUFFER AND PAGE LINKS
  logic         buffer_read;
  logic [9:0]   buffer_read_address;
  logic [287:0] buffer_read_data;
  logic [6:0]   next_read_address, next_read_page;

  // ECC INJECTION
  logic         inject_write;
  logic [287:0] inject_mask, buffer_stored_data;
  logic [31:0]  inject_status;

  fap_ecc_inject u_inject (
    .clk, .rst_n, .arm(inject_write), .arm_data(reg_wdata[17:0]), .mem_write(buffer_write),
    .mem_first(buffer_write_data[SOF_BIT]), .mask(inject_mask), .status(inject_status)
  );

  assign buffer_stored_data = buffer_write_data ^ inject_mask;

  fap_mem_sdp #(.DEPTH(BUFFER_WORDS), .WIDTH(MEM_BITS)) u_buffer (
    .wr_clk(clk), .wr_en(buffer_write), .wr_addr(buffer_write_address), .wr_data(buffer_stored_data),
    .rd_clk(clk), .rd_en(buffer_read), .rd_addr(buffer_read_address), .rd_data(buffer_read_data)
  );

  fap_mem_sdp #(.DEPTH(PAGES), .WIDTH(7)) u_next (
    .wr_clk(clk), .wr_en(next_write), .wr_addr(next_write_address), .wr_data(next_write_page),
    .rd_clk(clk), .rd_en(buffer_read), .rd_addr(next_read_address), .rd_data(next_read_page)
  );

  // READ ARBITER
  logic [7:0]   client_room, client_load;
  logic [255:0] client_data;
  logic         client_eof, client_error;
  logic [4:0]   client_last;
  logic         event_corrected, event_uncorrectable;
  logic [7:0]   queued_frames [8];

  // The commit reaches the read side a cycle later. It ends the chain from the lookup through admission and the
  // FCS check, which would otherwise run on into the arbiter and the buffer read address.
  logic        queue_valid;
  logic [2:0]  queue_port;
  logic        queue_fronthaul;
  logic [6:0]  queue_first, queue_last;
  logic [10:0] queue_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid     <= 1'b0;
      queue_port      <= '0;
      queue_fronthaul <= 1'b0;
      queue_first     <= '0;
      queue_last      <= '0;
      queue_bytes     <= '0;
    end else begin
      queue_valid     <= commit_valid;
      queue_port      <= commit_port;
      queue_fronthaul <= commit_fronthaul;
      queue_first     <= commit_first;
      queue_last      <= commit_last;
      queue_bytes     <= commit_bytes;
    end
  end

  fap_trunk_rx_read u_read (
    .clk, .rst_n,
    .commit_valid(queue_valid), .commit_port(queue_port), .commit_fronthaul(queue_fronthaul),
    .commit_first(queue_first), .commit_last(queue_last), .commit_bytes(queue_bytes),
    .buffer_read, .buffer_address(buffer_read_address), .buffer_data(buffer_read_data),
    .next_address(next_read_address), .next_page(next_read_page),
    .free_valid, .free_page, .free_port, .free_fronthaul,
    .client_room, .client_load, .client_data, .client_eof, .client_last, .client_error,
    .event_corrected, .event_uncorrectable, .queued_frames
  );

  // CLIENT TRANSMITTERS
  logic [7:0]  sent_valid;
  logic [10:0] sent_bytes [8];

  for (genvar p = 0; p < PORTS; p++) begin : g_client
    fap_client_tx u_client_tx (
      .clk, .rst_n,
      .word_load(client_load[p]), .word_data(client_data), .word_eof(client_eof),
      .word_last(client_last), .word_error(client_error), .word_room(client_room[p]),
      .tx_valid(tx_valid[p]), .tx_data(tx_data[p]), .tx_ctrl(tx_ctrl[p]), .tx_ready(tx_ready[p]),
      .sent_valid(sent_valid[p]), .sent_bytes(sent_bytes[p])
    );
  end

  // REGISTER ADDRESSES
  localparam logic [11:0] POOL_STATUS       = 12'h000;
  localparam logic [11:0] FRONTHAUL_RESERVE = 12'h004;
  localparam logic [11:0] MIDHAUL_GUARD     = 12'h008;
  localparam logic [11:0] DEST_ADDRESS_HIGH = 12'h010;
  localparam logic [11:0] DEST_ADDRESS_LOW  = 12'h014;
  localparam logic [11:0] DEST_PORT         = 12'h018;
  localparam logic [11:0] DEST_COMMAND      = 12'h01C;
  localparam logic [11:0] ECC_INJECT        = 12'h020;
  localparam logic [11:0] TABLE_INJECT      = 12'h024;
  localparam logic [11:0] BACKHAUL_CAP      = 12'h040;   // + 4 * port
  localparam logic [11:0] PORT_PAGES        = 12'h060;   // + 4 * port
  localparam logic [11:0] PORT_QUEUED       = 12'h080;   // + 4 * port
  localparam logic [11:0] COUNTERS          = 12'h100;   // + 4 * counter
  localparam logic [11:0] PORT_COUNTERS     = 12'h200;   // + 16 * port + 4 * counter

  localparam int GLOBAL_COUNTERS = 15;
  localparam int PORT_COUNTS     = 3;      // frames sent, bytes sent, no-room drops

  localparam logic [10:0] CAP_RESET     = 11'd512;
  localparam logic [7:0]  RESERVE_RESET = 8'd12;
  localparam logic [7:0]  GUARD_RESET   = 8'd12;

  // REGISTER DECODE
  logic       access, write_access;
  logic [2:0] addr_port;
  logic [1:0] addr_port_counter;
  logic [3:0] addr_counter;
  logic       at_cap, at_port_pages, at_queued, at_counter, at_port_counter;

  always_comb begin
    access            = reg_req && reg_phase;
    write_access      = access && reg_write;
    addr_port         = reg_addr[4:2];
    addr_port_counter = reg_addr[3:2];
    addr_counter      = reg_addr[5:2];
    at_cap            = reg_addr[11:5] == BACKHAUL_CAP[11:5] && reg_addr[1:0] == 2'b00;
    at_port_pages     = reg_addr[11:5] == PORT_PAGES[11:5] && reg_addr[1:0] == 2'b00;
    at_queued         = reg_addr[11:5] == PORT_QUEUED[11:5] && reg_addr[1:0] == 2'b00;
    at_counter        = reg_addr[11:6] == COUNTERS[11:6] && reg_addr[1:0] == 2'b00
                     && 32'(addr_counter) < GLOBAL_COUNTERS;
    at_port_counter   = reg_addr[11:7] == PORT_COUNTERS[11:7] && reg_addr[1:0] == 2'b00
                     && 32'(addr_port_counter) < PORT_COUNTS;
  end

  // COUNTERS
  // Bank entry {0, c} is global counter c, {1, 0, p} the frames sent on port p and {1, 1, p} its no-room
  // drops. The scan covers 32 entries and a register access, at most one in four cycles, holds it for a
  // cycle, so every entry is updated within 43 cycles. Six pending bits hold an event in each of them.
  logic [31:0] count_event;
  logic        count_access;
  logic [4:0]  count_index;
  logic [31:0] count_value;
  logic [7:0]  port_no_room;
  logic [7:0]  bytes_clear;
  logic [31:0] bytes_value [8];

  always_comb begin
    for (int p = 0; p < PORTS; p++) port_no_room[p] = event_no_room && event_port == 3'(p);
    count_event = {port_no_room, sent_valid, 1'b0, event_kind3_orphan, event_kind3_abort, event_kind3_frame,
                   table_repair, table_check,
                   event_uncorrectable, event_corrected, event_abort, event_miss,
                   event_oversize, event_runt, event_error, event_fcs, commit_valid, event_frame};
  end

  assign count_access = access && (at_counter || (at_port_counter && addr_port_counter != 2'd1));
  assign count_index  = at_port_counter ? {1'b1, reg_addr[3], reg_addr[6:4]} : {1'b0, addr_counter};

  fap_counter_bank #(.COUNTERS(32), .PENDING_BITS(6)) u_counters (
    .clk, .rst_n, .event_in(count_event), .access(count_access), .clear(reg_write),
    .access_index(count_index), .value(count_value)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_bytes
    assign bytes_clear[p] = write_access && at_port_counter && reg_addr[6:4] == 3'(p)
                         && addr_port_counter == 2'd1;

    fap_sum_counter u_bytes (
      .clk, .rst_n, .event_in(sent_valid[p]), .amount(sent_bytes[p]), .clear(bytes_clear[p]),
      .value(bytes_value[p])
    );
  end

  // DESTINATION TABLE STAGING
  // An entry is staged in three registers and handed whole to the table by a command. A read command
  // copies an entry back into the staging registers.
  logic [15:0] staged_high;
  logic [31:0] staged_low;
  logic [2:0]  staged_port;
  logic        staged_valid;
  logic [4:0]  command_index;
  logic        read_loading;

  function automatic logic [47:0] wire_order(input logic [47:0] address);
    for (int b = 0; b < 6; b++) wire_order[8*b +: 8] = address[47 - 8*b -: 8];
  endfunction

  assign table_write  = write_access && reg_addr == DEST_COMMAND && reg_wdata[8];
  assign table_read   = write_access && reg_addr == DEST_COMMAND && !reg_wdata[8];
  assign table_index  = reg_wdata[4:0];
  assign staged_entry = {staged_valid, staged_port, wire_order({staged_high, staged_low})};

  // RESERVE WRITE
  // The reserve may grow only while no port is set to fronthaul, and each class change then checks
  // that the reserves still fit. Shrinking it is safe whenever no reserve holds a page.
  logic reserve_fits;
  logic reserve_write;
  logic reserve_refused;

  always_comb begin
    reserve_fits    = reserve_idle && reg_wdata[31:8] == '0
                   && (fronthaul_ports == 4'd0 || reg_wdata[7:0] <= reserve_pages);
    reserve_write   = write_access && reg_addr == FRONTHAUL_RESERVE && reserve_fits;
    reserve_refused = reg_addr == FRONTHAUL_RESERVE && !reserve_fits;
  end

  // CONTROL REGISTERS
  logic [10:0] cap_words [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_high    <= '0;
      staged_low     <= '0;
      staged_port    <= '0;
      staged_valid   <= 1'b0;
      command_index  <= '0;
      read_loading   <= 1'b0;
      for (int p = 0; p < 8; p++) cap_words[p] <= CAP_RESET;
      reserve_pages  <= RESERVE_RESET;
      midhaul_guard  <= GUARD_RESET;
    end else begin
      read_loading <= table_read;
      if (read_loading) begin
        {staged_valid, staged_port} <= read_entry[51:48];
        {staged_high, staged_low}   <= wire_order(read_entry[47:0]);
      end

      if (write_access) begin
        if (reg_addr == DEST_ADDRESS_HIGH) staged_high <= reg_wdata[15:0];
        if (reg_addr == DEST_ADDRESS_LOW)  staged_low  <= reg_wdata;
        if (reg_addr == DEST_PORT) begin
          staged_port  <= reg_wdata[2:0];
          staged_valid <= reg_wdata[8];
        end
        if (reg_addr == DEST_COMMAND) command_index <= reg_wdata[4:0];
        if (at_cap) cap_words[addr_port] <= reg_wdata[10:0];
        if (reserve_write) reserve_pages <= reg_wdata[7:0];
        if (reg_addr == MIDHAUL_GUARD) midhaul_guard <= reg_wdata[7:0];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) cap_pages[p] = 8'(cap_words[p] >> 3);
  end

  assign inject_write       = write_access && reg_addr == ECC_INJECT;
  assign table_inject_write = write_access && reg_addr == TABLE_INJECT;

  // REGISTER READ
  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (reg_addr == POOL_STATUS)            read_value = {8'd0, shared_used, shared_size, free_pages};
    else if (reg_addr == FRONTHAUL_RESERVE) read_value = {24'd0, reserve_pages};
    else if (reg_addr == MIDHAUL_GUARD)     read_value = {24'd0, midhaul_guard};
    else if (reg_addr == DEST_ADDRESS_HIGH) read_value = {16'd0, staged_high};
    else if (reg_addr == DEST_ADDRESS_LOW)  read_value = staged_low;
    else if (reg_addr == DEST_PORT)         read_value = {23'd0, staged_valid, 5'd0, staged_port};
    else if (reg_addr == DEST_COMMAND)      read_value = {27'd0, command_index};
    else if (reg_addr == ECC_INJECT)        read_value = inject_status;
    else if (reg_addr == TABLE_INJECT)      read_value = table_inject_status;
    else if (at_cap)                        read_value = {21'd0, cap_words[addr_port]};
    else if (at_port_pages)                 read_value = {24'd0, port_pages[addr_port]};
    else if (at_queued)                     read_value = {24'd0, queued_frames[addr_port]};
    else if (at_counter)                    read_value = count_value;
    else if (at_port_counter)               read_value = addr_port_counter == 2'd1 ? bytes_value[reg_addr[6:4]]
                                                                                  : count_value;
    else                                    read_error = 1'b1;

    // Status registers refuse writes.
    if (reg_write && (reg_addr == POOL_STATUS || at_port_pages || at_queued || reserve_refused)) read_error = 1'b1;
  end

  logic        response_pending, response_error;
  logic [31:0] response_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      response_error   <= 1'b0;
      response_data    <= '0;
    end else if (access) begin
      response_pending <= 1'b1;
      response_error   <= read_error;
      response_data    <= reg_write ? 32'd0 : read_value;
    end else if (reg_phase) begin
      response_pending <= 1'b0;
    end
  end

  assign reg_ack   = response_pending && reg_phase;
  assign reg_error = reg_ack && response_error;
  assign reg_rdata = response_data;

endmodule
