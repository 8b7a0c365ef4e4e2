// Trace capture: record merge on the core clock, ring writes and readout on the HyperRAM clock.
module fap_trace #(
  parameter int FLUSH_CYCLES = 4096,     // HyperRAM cycles before a partial burst is written
  parameter int RING_LOG2    = 20        // ring entries; smaller only in testbench builds that wrap the ring
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] now,

  // register port
  input  logic        reg_phase,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,         // only the enable bit is writable
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // record sources, core domain
  input  logic        frame_valid,       // in the frame's egress cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] frame_record,      // bits 63 and 62 carry the record type here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        qm_drop_valid,
  input  logic [2:0]  qm_drop_port,
  input  logic [1:0]  qm_drop_reason,
  input  logic [7:0]  client_drop_valid,
  input  logic [3:0]  client_drop_reason [8],

  // readout for the host bridge, core domain
  input  logic        read_req,
  input  logic [19:0] read_start,
  input  logic [15:0] read_count,
  output logic        read_ack,
  output logic        read_error,
  output logic        read_valid,
  output logic [63:0] read_record,
  input  logic        read_ready,

  // fap_hyperram, HyperRAM domain
  input  logic        hram_clk,
  input  logic        hram_rst_n,
  input  logic        memory_ready,
  output logic        burst_valid,
  output logic        burst_write,
  output logic [19:0] burst_record,
  output logic [4:0]  burst_records,
  input  logic        burst_ready,
  input  logic        write_pop,
  output logic [63:0] write_record,
  input  logic        memory_read_valid,
  input  logic [63:0] memory_read_record,
  input  logic        read_fault,
  output logic        calibrate,
  input  logic        calibrating,
  input  logic        calibration_failed,
  input  logic [6:0]  window_first,
  input  logic [6:0]  window_last,
  input  logic [6:0]  delay_tap,
  input  logic        ck_shifted
);

  localparam int SOURCES     = 10;       // frame, queue manager, eight client ports
  localparam int TIME_BITS   = 20;
  localparam int FIFO_LOG2   = 10;
  localparam int BUFFER_LOG2 = 9;
  localparam int FLUSH_BITS  = $clog2(FLUSH_CYCLES + 1);

  localparam logic [1:0] TYPE_FRAME = 2'b00;
  localparam logic [1:0] TYPE_DROP  = 2'b01;
  localparam logic [1:0] TYPE_LOSS  = 2'b10;
  localparam logic [1:0] TYPE_TIME  = 2'b11;

  // CORE DOMAIN
  logic enable;
  logic start_pending;
  logic start_write;

  // CLOCK GATE SIGNALS
  logic capture_clk, capture_on;            // core side of capture
  logic record_clk, record_on;              // HyperRAM side of capture

  // SOURCE SLOTS
  // Each source owns one slot, and an event that finds its slot still full is lost and counted.
  logic [SOURCES-1:0] event_in;
  logic [SOURCES-1:0] slot_full;
  logic [SOURCES-1:0] slot_grant;
  logic [31:0]        slot_time [SOURCES];
  logic [61:0]        slot_body [SOURCES];
  logic [61:0]        event_body [SOURCES];
  logic [SOURCES-1:0] event_lost;
  logic [SOURCES-1:0] event_lost_seen;   // counted a cycle later, out of the merge path

  assign event_in = enable ? {client_drop_valid, qm_drop_valid, frame_valid} : '0;

  always_comb begin
    event_body[0] = frame_record[61:0];
    event_body[1] = {34'h0, 2'b00, qm_drop_reason, 1'b1, qm_drop_port, now[TIME_BITS-1:0]};
    for (int p = 0; p < 8; p++)
      event_body[2+p] = {34'h0, client_drop_reason[p], 1'b0, 3'(p), now[TIME_BITS-1:0]};
  end

  assign event_lost = event_in & slot_full & ~slot_grant;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)          event_lost_seen <= '0;
    else if (capture_on) event_lost_seen <= event_lost;
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      for (int s = 0; s < SOURCES; s++) begin
        slot_time[s] <= '0;
        slot_body[s] <= '0;
      end
    end else if (capture_on) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (start_write) begin
          slot_full[s] <= 1'b0;
        end else if (event_in[s] && (!slot_full[s] || slot_grant[s])) begin
          slot_full[s] <= 1'b1;
          slot_time[s] <= now;
          slot_body[s] <= event_body[s];
        end else if (slot_grant[s]) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  // MERGE
  // One entry per cycle goes to the crossing, in the order start marker, frame, queue manager drop,
  // client drops, loss marker. The client ports take turns, starting after the port served last. A time
  // extension goes first whenever the next record's upper time bits differ from the last one written.
  // The loss marker comes last because a storm of drops loses records every cycle, and a marker that
  // went first would then take every free cycle and leave no room for the drop records themselves.
  logic        fifo_ready;
  logic        fifo_open;                     // crossing has room and the HyperRAM is usable
  logic        fifo_push;
  logic [64:0] fifo_entry;
  logic [31:0] lost_since_marker;
  logic        upper_valid;
  logic [31-TIME_BITS:0] last_upper;
  logic        candidate;
  logic        candidate_loss;
  logic [SOURCES-1:0] candidate_grant;
  logic [31:0] candidate_time;
  logic [63:0] candidate_record;
  logic        need_extension;
  logic [3:0]  lost_now;
  logic        loss_pending;                  // lost_since_marker is not zero
  logic [SOURCES-1:0] slot_new_upper;
  logic        now_new_upper;
  logic [7:0]  client_full;
  logic [7:0]  client_after;                  // ports after the one served last
  logic [7:0]  client_first;
  logic [7:0]  client_pick;
  logic [61:0] client_body;
  logic [31:0] client_time;

  // The upper time bits are compared for every slot at once, off the path of the choice.
  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      slot_new_upper[s] = !upper_valid || slot_time[s][31:TIME_BITS] != last_upper;
  end

  assign now_new_upper = !upper_valid || now[31:TIME_BITS] != last_upper;

  // CLIENT TURN
  assign client_full  = slot_full[SOURCES-1:2];
  assign client_first = (client_full & client_after) != '0 ? client_full & client_after : client_full;
  assign client_pick  = client_first & ~(client_first - 8'd1);

  always_comb begin
    client_body = '0;
    client_time = '0;
    for (int p = 0; p < 8; p++) begin
      if (client_pick[p]) begin
        client_body = client_body | slot_body[2+p];
        client_time = client_time | slot_time[2+p];
      end
    end
  end

  always_comb begin
    candidate        = 1'b1;
    candidate_loss   = 1'b0;
    candidate_grant  = '0;
    candidate_time   = now;
    candidate_record = {TYPE_LOSS, 10'h0, lost_since_marker, now[TIME_BITS-1:0]};
    need_extension   = now_new_upper;
    if (slot_full[0]) begin
      candidate_grant  = SOURCES'(1);
      candidate_time   = slot_time[0];
      candidate_record = {TYPE_FRAME, slot_body[0]};
      need_extension   = slot_new_upper[0];
    end else if (slot_full[1]) begin
      candidate_grant  = SOURCES'(2);
      candidate_time   = slot_time[1];
      candidate_record = {TYPE_DROP, slot_body[1]};
      need_extension   = slot_new_upper[1];
    end else if (client_full != '0) begin
      candidate_grant  = {client_pick, 2'b00};
      candidate_time   = client_time;
      candidate_record = {TYPE_DROP, client_body};
      need_extension   = (client_pick & slot_new_upper[SOURCES-1:2]) != '0;
    end else if (loss_pending) begin
      candidate_loss   = 1'b1;
    end else begin
      candidate        = 1'b0;
    end
  end

  always_comb begin
    fifo_push  = 1'b0;
    fifo_entry = {1'b0, candidate_record};
    slot_grant = '0;
    if (fifo_open) begin
      if (start_pending) begin
        fifo_push  = 1'b1;
        fifo_entry = {1'b1, 64'h0};
      end else if (candidate) begin
        fifo_push = 1'b1;
        if (need_extension) fifo_entry = {1'b0, TYPE_TIME, 30'h0, candidate_time};
        else                slot_grant = candidate_grant;
      end
    end
  end

  always_comb begin
    lost_now = '0;
    for (int s = 0; s < SOURCES; s++) lost_now = lost_now + 4'(event_lost_seen[s]);
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid       <= 1'b0;
      last_upper        <= '0;
      lost_since_marker <= '0;
      loss_pending      <= 1'b0;
      client_after      <= '1;
    end else if (capture_on) begin
      if (slot_grant[SOURCES-1:2] != '0) client_after <= ~(8'(client_pick << 1) - 8'd1);

      if (start_write) begin
        upper_valid <= 1'b0;
      end else if (fifo_push && !start_pending && need_extension) begin
        upper_valid <= 1'b1;
        last_upper  <= candidate_time[31:TIME_BITS];
      end
      if (fifo_push && !start_pending && candidate_loss && !need_extension)
        lost_since_marker <= 32'(lost_now);
      else if (lost_since_marker <= ~32'(lost_now))
        lost_since_marker <= lost_since_marker + 32'(lost_now);
      else
        lost_since_marker <= '1;

      if (fifo_push && !start_pending && candidate_loss && !need_extension)
        loss_pending <= lost_now != '0;
      else if (lost_now != '0)
        loss_pending <= 1'b1;
    end
  end

  // HYPERRAM RESET
  // The domain reset is taken again here as an active-high value, so that the last stage drives the reset
  // pins of this side directly. An active-low reset costs an inverter, which the placer can put anywhere.
  (* keep *) logic [2:0] hram_reset_stages;
  logic                  hram_local_rst_n;

  always_ff @(posedge hram_clk or negedge hram_rst_n) begin
    if (!hram_rst_n) hram_reset_stages <= '1;
    else             hram_reset_stages <= {hram_reset_stages[1:0], 1'b0};
  end

  assign hram_local_rst_n = !hram_reset_stages[2];

  // CROSSING TO THE HYPERRAM DOMAIN
  logic        hram_entry_valid;
  logic        hram_entry_pop;
  logic [64:0] hram_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        entry_write_flush;                     // entries are whole records
  /* verilator lint_on UNUSEDSIGNAL */
  logic        entry_read_flush;

  fap_async_fifo #(.WIDTH(65), .DEPTH_LOG2(4)) u_entries (
    .wr_clk(clk), .wr_rst_n(rst_n), .wr_en(fifo_push), .wr_data(fifo_entry),
    .wr_ready(fifo_ready), .wr_flush(entry_write_flush),
    .rd_clk(hram_clk), .rd_rst_n(hram_local_rst_n), .rd_en(hram_entry_pop), .rd_valid(hram_entry_valid),
    .rd_data(hram_entry), .rd_flush(entry_read_flush)
  );

  // READOUT, CORE SIDE
  // Once a readout is accepted it always delivers read_count records; records the memory side can
  // no longer supply because it was reset are sent as zeros and counted as a fault.
  logic        command_ready;
  logic        command_push;
  logic        response_valid;
  logic        response_pop;
  logic        response_flush;
  logic [63:0] response_record;
  logic        memory_ready_core;
  logic        memory_usable;
  logic        calibrate_wait;                        // until the controller has taken the request
  logic        calibrate_toggle;
  logic        read_busy;
  logic        read_padding;
  logic [15:0] read_left;
  logic        padding_event;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        command_write_flush;                   // a lost command is covered by padding
  /* verilator lint_on UNUSEDSIGNAL */
  logic        command_read_flush;
  logic        response_write_flush;

  fap_sync u_ready_sync (.clk, .rst_n, .d(memory_ready), .q(memory_ready_core));

  assign memory_usable = memory_ready_core && !calibrate_wait;
  assign fifo_open     = fifo_ready && memory_usable;
  assign command_push  = read_req && !read_busy && memory_usable && command_ready && (read_count != 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ack     <= 1'b0;
      read_error   <= 1'b0;
      read_busy    <= 1'b0;
      read_padding <= 1'b0;
      read_left    <= '0;
    end else begin
      read_ack   <= read_req;
      read_error <= read_req && !command_push;
      if (command_push) begin
        read_busy    <= 1'b1;
        read_padding <= 1'b0;
        read_left    <= read_count;
      end else if (read_busy) begin
        if (response_flush) read_padding <= 1'b1;
        if (read_valid && read_ready) begin
          read_left <= read_left - 1'b1;
          if (read_left == 16'h1) read_busy <= 1'b0;
        end
      end
    end
  end

  assign padding_event = read_busy && response_flush && !read_padding;
  assign read_valid    = read_busy && (read_padding || response_valid);
  assign read_record   = read_padding ? 64'h0 : response_record;
  assign response_pop  = read_busy && !read_padding && read_ready;

  // REGISTERS
  logic        snapshot_request;
  logic        snapshot_ack_core;
  logic [44:0] snapshot_core;
  logic [44:0] snapshot;
  logic [31:0] dropped;
  logic [31:0] captured;
  logic [31:0] read_faults;
  logic        captured_clear, dropped_clear, faults_clear, calibrate_write;
  logic        fault_toggle, fault_toggle_core, fault_toggle_seen;
  logic        fault_event;
  logic        snapshot_request_hram;
  logic        snapshot_ack;
  logic        reply_pending;
  logic [31:0] reply_data;
  logic        reply_error;
  logic [31:0] lookup_data;
  logic        lookup_error;

  always_comb begin
    lookup_data  = '0;
    lookup_error = 1'b0;
    case (reg_addr)
      12'h000: lookup_data = {31'h0, enable};
      12'h004: begin lookup_data = {12'h0, snapshot_core[19:0]};                              lookup_error = reg_write; end
      12'h008: begin lookup_data = {29'h0, read_busy, memory_ready_core, snapshot_core[20]}; lookup_error = reg_write; end
      12'h00C: lookup_data = dropped;
      12'h010: lookup_data = captured;
      12'h014: lookup_data = read_faults;
      12'h018: begin lookup_data = {5'h0, snapshot_core[44:42], 1'b0, snapshot_core[41:35], 1'b0, snapshot_core[34:28],
                                    1'b0, snapshot_core[27:21]};                  lookup_error = reg_write && read_busy; end
      default: lookup_error = 1'b1;
    endcase
  end

  assign start_write    = reg_req && reg_write && (reg_addr == 12'h000) && !enable && reg_wdata[0];
  assign dropped_clear  = reg_req && reg_write && (reg_addr == 12'h00C);
  assign captured_clear = reg_req && reg_write && (reg_addr == 12'h010);
  assign faults_clear   = reg_req && reg_write && (reg_addr == 12'h014);
  assign calibrate_write = reg_req && reg_write && (reg_addr == 12'h018) && !read_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      start_pending <= 1'b0;
      reply_pending <= 1'b0;
      reply_data    <= '0;
      reply_error   <= 1'b0;
      reg_ack       <= 1'b0;
      reg_error     <= 1'b0;
      reg_rdata     <= '0;
      dropped       <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_req) begin
        reply_pending <= 1'b1;
        reply_data    <= lookup_error ? 32'h0 : lookup_data;
        reply_error   <= lookup_error;
        if (reg_write && reg_addr == 12'h000) enable <= reg_wdata[0];
      end else if (reply_pending && reg_phase) begin
        reply_pending <= 1'b0;
        reg_ack       <= 1'b1;
        reg_error     <= reply_error;
        reg_rdata     <= reply_data;
      end

      if (start_write)    start_pending <= 1'b1;
      else if (fifo_open) start_pending <= 1'b0;

      // Several sources can lose a record in one cycle, so this count adds more than one.
      if (dropped_clear)                         dropped <= 32'(lost_now);
      else if (dropped <= ~32'(lost_now))        dropped <= dropped + 32'(lost_now);
      else                                       dropped <= '1;
    end
  end

  fap_counter u_captured (.clk, .rst_n, .event_in(|slot_grant), .clear(captured_clear), .value(captured));
  fap_counter u_faults (.clk, .rst_n, .event_in(fault_event || padding_event), .clear(faults_clear), .value(read_faults));

  // Status crosses by request and acknowledge toggles: the HyperRAM side copies its pointer when it
  // sees a new request, and the copy stays still until the core side has taken it.
  fap_sync u_snapshot_ack (.clk, .rst_n, .d(snapshot_ack), .q(snapshot_ack_core));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_core    <= '0;
    end else if (snapshot_ack_core == snapshot_request) begin
      snapshot_core    <= snapshot;
      snapshot_request <= !snapshot_request;
    end
  end

  fap_sync u_fault_sync (.clk, .rst_n, .d(fault_toggle), .q(fault_toggle_core));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fault_toggle_seen <= 1'b0;
    else        fault_toggle_seen <= fault_toggle_core;
  end

  assign fault_event = fault_toggle_core != fault_toggle_seen;

  // CALIBRATION REQUEST
  // Capture and readout stop at the write, before the controller's ready has had time to fall and cross,
  // and wait for ready to rise again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calibrate_toggle <= 1'b0;
      calibrate_wait   <= 1'b0;
    end else begin
      if (calibrate_write) calibrate_toggle <= !calibrate_toggle;
      if (calibrate_write)         calibrate_wait <= 1'b1;
      else if (!memory_ready_core) calibrate_wait <= 1'b0;
    end
  end

  // HYPERRAM DOMAIN
  // CONTROLLER INPUTS
  // Every signal from the controller lands in a flop before any logic, because the controller sits at
  // the pins and this side next to its block RAM.
  logic        ready_seen;
  logic        pop_seen;
  logic        fault_seen;
  logic        memory_valid_seen;
  logic [63:0] memory_record_seen;

  always_ff @(posedge hram_clk or negedge hram_local_rst_n) begin
    if (!hram_local_rst_n) begin
      ready_seen         <= 1'b0;
      pop_seen           <= 1'b0;
      fault_seen         <= 1'b0;
      memory_valid_seen  <= 1'b0;
      memory_record_seen <= '0;
    end else begin
      ready_seen         <= burst_ready;
      pop_seen           <= write_pop;
      fault_seen         <= read_fault;
      memory_valid_seen  <= memory_read_valid;
      memory_record_seen <= memory_read_record;
    end
  end

  // ENTRY STAGE
  // The crossing's output is registered before use, so that its distributed memory drives flops only.
  logic        entry_valid;
  logic [64:0] entry;
  logic        entry_take;

  // RECORD FIFO
  logic [FIFO_LOG2:0]   fifo_write_pointer;
  logic [FIFO_LOG2:0]   fifo_read_pointer;
  logic                 fifo_write;
  logic                 fifo_read;
  logic                 fifo_read_pending;
  logic                 head_valid;
  logic [63:0]          fifo_data;
  logic [FIFO_LOG2+1:0] available;

  // The memory holds one entry more than the count admits, which keeps the full test a bit test.
  // The head is a register behind the block RAM, whose own output is too slow to feed the
  // controller directly. Pops are four cycles apart and a refill takes three, counted from the pop
  // as the controller makes it.
  assign fifo_write = entry_valid && !entry[64] && (available[FIFO_LOG2+1:FIFO_LOG2] == 2'b00);
  assign fifo_read  = (fifo_write_pointer != fifo_read_pointer) && !fifo_read_pending && (!head_valid || pop_seen);

  fap_mem_sdp #(.DEPTH(1 << FIFO_LOG2), .WIDTH(64)) u_records (
    .wr_clk(record_clk), .wr_en(fifo_write && record_on), .wr_addr(fifo_write_pointer[FIFO_LOG2-1:0]), .wr_data(entry[63:0]),
    .rd_clk(record_clk), .rd_en(fifo_read && record_on), .rd_addr(fifo_read_pointer[FIFO_LOG2-1:0]), .rd_data(fifo_data)
  );

  // RING WRITER
  // A start marker waits at the head of the crossing until every record ahead of it is in memory,
  // then restarts the ring at record 0.
  logic [RING_LOG2-1:0] write_pointer;
  logic                 wrapped;
  logic                 start_waiting;
  logic                 start_now;
  logic [FLUSH_BITS-1:0] flush_count;
  logic                 flush_due;             // flush time passed or a start marker waits
  logic [4:0]           write_left;

  assign start_waiting  = entry_valid && entry[64];
  assign start_now      = start_waiting && (available == 0) && (write_left == 0);
  assign entry_take     = fifo_write || start_now;
  assign hram_entry_pop = !entry_valid || entry_take;

  // READER
  logic                 command_valid;
  logic                 command_pop;
  logic [35:0]          command;
  logic                 command_held;
  logic [35:0]          command_entry;
  logic                 command_take;
  logic [RING_LOG2-1:0] read_next;
  logic [15:0]          read_remaining;
  logic                 read_abort;
  logic [5:0]           read_inflight;
  logic [BUFFER_LOG2:0] buffer_write_pointer;
  logic [BUFFER_LOG2:0] buffer_read_pointer;
  logic                 buffer_head_valid;
  logic                 buffer_write;
  logic                 buffer_read;
  logic                 buffer_read_pending;
  logic                 buffer_pop;
  logic                 buffer_popped;         // last cycle's pop, which keeps the count a cycle high
  logic [63:0]          buffer_data;
  logic [BUFFER_LOG2+1:0] buffer_occupancy;  // buffer, head and records still to come from memory
  logic [63:0]          buffer_head;

  assign command_take = command_held && (read_remaining == 0) && !read_abort;
  assign command_pop  = !command_held || command_take;

  // BURST CHOICE
  // Writes always win, so readout only ever takes what capture leaves. The choice is made from sums
  // registered a cycle earlier. They cannot have gone stale, because no burst is in flight while the
  // controller asks for one, so records only arrive and read space only grows.
  logic [4:0]           write_room;
  logic [4:0]           read_room;
  logic                 write_due;
  logic                 read_due;
  logic [4:0]           write_length;
  logic [4:0]           read_length;
  logic [RING_LOG2-1:0] write_first;
  logic [RING_LOG2-1:0] read_first;
  logic                 issued;                // sent, and the controller's ready not yet seen low
  logic                 issue;
  logic                 issue_write;
  logic                 issue_read;

  assign write_room = 5'd16 - {1'b0, write_pointer[3:0]};
  assign read_room  = 5'd16 - {1'b0, read_next[3:0]};

  always_ff @(posedge hram_clk or negedge hram_local_rst_n) begin
    if (!hram_local_rst_n) begin
      write_due    <= 1'b0;
      write_length <= '0;
      write_first  <= '0;
      read_due     <= 1'b0;
      read_length  <= '0;
      read_first   <= '0;
    end else begin
      write_due    <= (available >= (FIFO_LOG2+2)'(write_room)) || ((available != 0) && flush_due);
      write_length <= (available >= (FIFO_LOG2+2)'(write_room)) ? write_room : 5'(available);
      write_first  <= write_pointer;
      read_due     <= (read_remaining != 0) && (buffer_occupancy <= (BUFFER_LOG2+2)'((1 << BUFFER_LOG2) - 16));
      read_length  <= (read_remaining >= 16'(read_room)) ? read_room : 5'(read_remaining);
      read_first   <= read_next;
    end
  end

  assign issue       = ready_seen && !issued && (write_due || (read_due && !read_abort));
  assign issue_write = issue && write_due;
  assign issue_read  = issue && !write_due;

  always_ff @(posedge hram_clk or negedge hram_local_rst_n) begin
    if (!hram_local_rst_n) begin
      issued        <= 1'b0;
      burst_valid   <= 1'b0;
      burst_write   <= 1'b0;
      burst_record  <= '0;
      burst_records <= '0;
    end else begin
      if (!ready_seen) issued <= 1'b0;
      else if (issue)  issued <= 1'b1;

      burst_valid <= issue;
      if (issue) begin
        burst_write   <= write_due;
        burst_record  <= 20'(write_due ? write_first : read_first);
        burst_records <= write_due ? write_length : read_length;
      end
    end
  end

  always_ff @(posedge record_clk or negedge hram_local_rst_n) begin
    if (!hram_local_rst_n) begin
      entry_valid        <= 1'b0;
      entry              <= '0;
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      available          <= '0;
      head_valid         <= 1'b0;
      fifo_read_pending  <= 1'b0;
      write_record       <= '0;
      write_pointer      <= '0;
      wrapped            <= 1'b0;
      flush_count        <= '0;
      flush_due          <= 1'b0;
      write_left         <= '0;
    end else if (record_on) begin
      if (entry_read_flush) begin
        entry_valid <= 1'b0;
      end else if (hram_entry_pop) begin
        entry_valid <= hram_entry_valid;
        entry       <= hram_entry;
      end

      if (fifo_write) fifo_write_pointer <= fifo_write_pointer + 1'b1;
      if (fifo_read)  fifo_read_pointer  <= fifo_read_pointer + 1'b1;
      available <= available + (FIFO_LOG2+2)'(fifo_write) - (FIFO_LOG2+2)'(pop_seen);
      fifo_read_pending <= fifo_read;
      if (fifo_read_pending) begin
        head_valid   <= 1'b1;
        write_record <= fifo_data;
      end else if (pop_seen) begin
        head_valid <= 1'b0;
      end

      if (issue_write)   write_left <= write_length;
      else if (pop_seen) write_left <= write_left - 1'b1;

      if (start_now) begin
        write_pointer <= '0;
        wrapped       <= 1'b0;
      end else if (pop_seen) begin
        write_pointer <= write_pointer + 1'b1;
        if (write_pointer == '1) wrapped <= 1'b1;
      end

      if (available == 0 || issue_write)                  flush_count <= '0;
      else if (flush_count != FLUSH_BITS'(FLUSH_CYCLES)) flush_count <= flush_count + 1'b1;
      flush_due <= start_waiting || (flush_count == FLUSH_BITS'(FLUSH_CYCLES));
    end
  end

  // READ BUFFER
  // A reset of the core side ends the readout in progress: the rest of the command is dropped and
  // records still arriving from memory are discarded.
  logic response_write_ready;

  assign buffer_write = memory_valid_seen && !read_abort;
  assign buffer_read  = (buffer_write_pointer != buffer_read_pointer) && !buffer_read_pending &&
                        (!buffer_head_valid || buffer_pop);
  assign buffer_pop   = buffer_head_valid && response_write_ready;

  fap_mem_sdp #(.DEPTH(1 << BUFFER_LOG2), .WIDTH(64)) u_buffer (
    .wr_clk(hram_clk), .wr_en(buffer_write), .wr_addr(buffer_write_pointer[BUFFER_LOG2-1:0]), .wr_data(memory_record_seen),
    .rd_clk(hram_clk), .rd_en(buffer_read), .rd_addr(buffer_read_pointer[BUFFER_LOG2-1:0]), .rd_data(buffer_data)
  );

  always_ff @(posedge hram_clk or negedge hram_local_rst_n) begin
    if (!hram_local_rst_n) begin
      command_held         <= 1'b0;
      command_entry        <= '0;
      read_next            <= '0;
      read_remaining       <= '0;
      read_abort           <= 1'b0;
      read_inflight        <= '0;
      buffer_write_pointer <= '0;
      buffer_read_pointer  <= '0;
      buffer_head_valid    <= 1'b0;
      buffer_read_pending  <= 1'b0;
      buffer_head          <= '0;
      buffer_occupancy     <= '0;
      buffer_popped        <= 1'b0;
    end else begin
      if (command_read_flush) begin
        command_held <= 1'b0;
      end else if (command_pop) begin
        command_held  <= command_valid;
        command_entry <= command;
      end

      buffer_popped <= buffer_pop;
      if (read_abort)
        buffer_occupancy <= '0;
      else
        buffer_occupancy <= buffer_occupancy + (BUFFER_LOG2+2)'(issue_read ? read_length : 5'd0)
                            - (BUFFER_LOG2+2)'(buffer_popped);

      if (command_take) begin
        read_next      <= RING_LOG2'(command_entry[35:16]);
        read_remaining <= command_entry[15:0];
      end else if (issue_read) begin
        read_next      <= read_next + RING_LOG2'(read_length);
        read_remaining <= read_remaining - 16'(read_length);
      end

      if (issue_read)
        read_inflight <= read_inflight + 6'(read_length) - 6'(memory_valid_seen);
      else if (memory_valid_seen)
        read_inflight <= read_inflight - 1'b1;

      if (response_write_flush || command_read_flush) begin
        read_abort     <= 1'b1;
        read_remaining <= '0;
      end else if (read_abort && read_inflight == 0) begin
        read_abort <= 1'b0;
      end

      if (read_abort) begin
        buffer_write_pointer <= '0;
        buffer_read_pointer  <= '0;
        buffer_head_valid    <= 1'b0;
        buffer_read_pending  <= 1'b0;
      end else begin
        if (buffer_write) buffer_write_pointer <= buffer_write_pointer + 1'b1;
        if (buffer_read)  buffer_read_pointer  <= buffer_read_pointer + 1'b1;
        buffer_read_pending <= buffer_read;
        if (buffer_read_pending) begin
          buffer_head_valid <= 1'b1;
          buffer_head       <= buffer_data;
        end else if (buffer_pop) begin
          buffer_head_valid <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The controller takes a record a cycle before this side sees the pop, and a burst is sent from sums
  // registered a cycle before. These checks show both equal to the live values at the point of use.
  logic [63:0] taken_record;

  always_ff @(posedge hram_clk or negedge hram_local_rst_n) begin
    if (!hram_local_rst_n) taken_record <= '0;
    else if (write_pop) taken_record <= write_record;
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge hram_clk) disable iff (!hram_local_rst_n)
                   !write_pop || head_valid)
    else $error("fap_trace: the controller took a record before the head was loaded");
  assert property (@(posedge hram_clk) disable iff (!hram_local_rst_n)
                   !pop_seen || write_record == taken_record)
    else $error("fap_trace: the head dropped is not the record the controller took");
  assert property (@(posedge hram_clk) disable iff (!hram_local_rst_n)
                   !issue_write || (write_first == write_pointer && write_length != 0 &&
                                    (FIFO_LOG2+2)'(write_length) <= available &&
                                    write_length <= write_room && write_left == 0))
    else $error("fap_trace: write burst sent from stale sums");
  assert property (@(posedge hram_clk) disable iff (!hram_local_rst_n)
                   !issue_read || (read_first == read_next && read_length != 0 &&
                                   read_length == ((read_remaining >= 16'(read_room)) ? read_room : 5'(read_remaining)) &&
                                   buffer_occupancy <= (BUFFER_LOG2+2)'((1 << BUFFER_LOG2) - 16)))
    else $error("fap_trace: read burst sent from stale sums");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // CROSSINGS FOR READOUT
  fap_async_fifo #(.WIDTH(36), .DEPTH_LOG2(2)) u_commands (
    .wr_clk(clk), .wr_rst_n(rst_n), .wr_en(command_push), .wr_data({read_start, read_count}),
    .wr_ready(command_ready), .wr_flush(command_write_flush),
    .rd_clk(hram_clk), .rd_rst_n(hram_local_rst_n), .rd_en(command_pop), .rd_valid(command_valid),
    .rd_data(command), .rd_flush(command_read_flush)
  );

  fap_async_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) u_responses (
    .wr_clk(hram_clk), .wr_rst_n(hram_local_rst_n), .wr_en(buffer_pop && !read_abort), .wr_data(buffer_head),
    .wr_ready(response_write_ready), .wr_flush(response_write_flush),
    .rd_clk(clk), .rd_rst_n(rst_n), .rd_en(response_pop), .rd_valid(response_valid),
    .rd_data(response_record), .rd_flush(response_flush)
  );

  // CALIBRATION
  logic calibrate_toggle_hram, calibrate_toggle_seen;

  fap_sync u_calibrate_sync (.clk(hram_clk), .rst_n(hram_local_rst_n), .d(calibrate_toggle), .q(calibrate_toggle_hram));

  always_ff @(posedge hram_clk or negedge hram_local_rst_n) begin
    if (!hram_local_rst_n) begin
      calibrate_toggle_seen <= 1'b0;
      calibrate             <= 1'b0;
    end else begin
      calibrate_toggle_seen <= calibrate_toggle_hram;
      calibrate             <= calibrate_toggle_hram != calibrate_toggle_seen;
    end
  end

  // STATUS AND FAULTS
  fap_sync u_snapshot_request (.clk(hram_clk), .rst_n(hram_local_rst_n), .d(snapshot_request), .q(snapshot_request_hram));

  always_ff @(posedge hram_clk or negedge hram_local_rst_n) begin
    if (!hram_local_rst_n) begin
      snapshot     <= '0;
      snapshot_ack <= 1'b0;
      fault_toggle <= 1'b0;
    end else begin
      if (snapshot_request_hram != snapshot_ack) begin
        snapshot     <= {ck_shifted, calibration_failed, calibrating, window_last, window_first, delay_tap, wrapped,
                         20'(write_pointer)};
        snapshot_ack <= snapshot_request_hram;
      end
      if (fault_seen) fault_toggle <= !fault_toggle;
    end
  end

  // CLOCK GATES
  // Capture runs while it is enabled and until its slots and loss count have gone to the crossing. The
  // HyperRAM side of capture runs while an entry waits in the crossing or the record FIFO holds records,
  // and until the burst that empties it has been popped. Readout and the register port stay ungated.
  logic capture_request, record_request;

  assign capture_request = enable || start_write || start_pending || slot_full != '0 || event_lost_seen != '0 ||
                           lost_since_marker != '0;

  assign record_request = hram_entry_valid || entry_read_flush || entry_valid || available != '0 || head_valid ||
                          fifo_read_pending || fifo_write_pointer != fifo_read_pointer || write_left != '0 ||
                          flush_due || pop_seen;

  fap_clock_gate u_capture_gate (
    .clk, .enable(capture_request), .test_enable(1'b0), .gated_clk(capture_clk), .clock_on(capture_on)
  );

  fap_clock_gate u_record_gate (
    .clk(hram_clk), .enable(record_request), .test_enable(1'b0), .gated_clk(record_clk), .clock_on(record_on)
  );

endmodule
