// Destination address table of the downlink, held as a block RAM CAM, and its two-cycle lookup.
module fap_trunk_rx_lookup #(
  parameter int  ENTRIES     = 32,
  parameter bit  CHECK       = 1'b1,   // byte parity of the slices checked on lookups
  localparam int INDEX_BITS  = $clog2(ENTRIES),
  localparam int ENTRY_BITS  = 1 + 3 + 48
) (
  input  logic                  clk,
  input  logic                  rst_n,
  // entry write and read back, {valid, port, address}, address in wire order with the first byte in [7:0]
  input  logic                  write_en,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic                  read_en,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [ENTRY_BITS-1:0] read_entry,       // the cycle after read_en
  // lookup
  input  logic                  key_valid,
  input  logic [47:0]           key,
  output logic                  result_valid,     // two cycles after key_valid
  output logic                  result_hit,
  output logic [2:0]            result_port,
  output logic                  result_error,     // a slice word failed its parity, result_hit is low
  output logic                  repair_event,     // the words of a failed lookup were rewritten in both copies
  // read-side flips for a testbench
  input  logic                  inject_arm,
  input  logic [17:0]           inject_data,
  output logic [31:0]           inject_status
);

  localparam int SLICES = 6;

  // ENTRY STORE
  // The store answers register reads at once. The CAM takes each written entry over later, in the
  // background, and dirty marks the entries it has still to take.
  logic [ENTRIES-1:0]    dirty;
  logic                  fetch;
  logic [INDEX_BITS-1:0] entry;
  logic [INDEX_BITS-1:0] store_index;
  logic [ENTRY_BITS-1:0] stored_entry;

  assign store_index = read_en ? read_index : entry;

  fap_mem_sdp #(.DEPTH(ENTRIES), .WIDTH(ENTRY_BITS)) u_entries (
    .wr_clk(clk), .wr_en(write_en), .wr_addr(write_index), .wr_data(write_entry),
    .rd_clk(clk), .rd_en(read_en || fetch), .rd_addr(store_index), .rd_data(stored_entry)
  );

  // A reset leaves the store as it was. An entry not written since then reads as zero, so the
  // table reads back as cleared.
  logic [ENTRIES-1:0] written;
  logic               read_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written      <= '0;
      read_written <= 1'b0;
    end else begin
      if (write_en) written[write_index] <= 1'b1;
      if (read_en || fetch) read_written <= written[store_index];
    end
  end

  assign read_entry = read_written ? stored_entry : '0;

  // CAM
  // Slice s holds bit e at address {copy, byte s of entry e} for every valid entry e, with even parity over
  // each byte in bits 35:32. Lookups read the active copy, and an entry change is made whole in the other
  // copy before the copies swap. The written words are rebuilt from the CAM's own record of each entry
  // (cam_address, cam_valid), which is flops, so no stored word is ever read back to be changed.
  localparam int WORD_BITS = ENTRIES + ENTRIES / 8;

  logic               active;
  logic               ready;           // both copies cleared since reset
  logic               lookup_read;
  logic               cam_write;
  logic               write_copy;
  logic [7:0]         update_byte [SLICES];
  logic [7:0]         compare_byte [SLICES];     // update_byte of the next read state
  logic [ENTRIES-1:0] rebuilt [SLICES];
  logic [ENTRIES-1:0] rebuilt_word [SLICES];
  logic [WORD_BITS-1:0] cam_write_data [SLICES];
  logic [WORD_BITS-1:0] cam_word [SLICES];
  logic [47:0]        cam_address [ENTRIES];
  logic [ENTRIES-1:0] cam_valid;

  function automatic logic [WORD_BITS-1:0] with_parity(input logic [ENTRIES-1:0] bits);
    with_parity = WORD_BITS'(bits);
    for (int b = 0; b < ENTRIES / 8; b++) with_parity[ENTRIES + b] = ^bits[8*b +: 8];
  endfunction

  assign lookup_read = key_valid && ready;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    fap_mem_sdp #(.DEPTH(512), .WIDTH(WORD_BITS)) u_slice (
      .wr_clk(clk), .wr_en(cam_write), .wr_addr({write_copy, update_byte[s]}), .wr_data(cam_write_data[s]),
      .rd_clk(clk), .rd_en(lookup_read), .rd_addr({active, key[8*s +: 8]}), .rd_data(cam_word[s])
    );
  end

  // UPDATE ENGINE
  // Each copy is changed by two writes per slice, one at the entry's old address and one at its new, both
  // without the entry's bit and the second with it set again if the entry is valid. A read state ahead of each write rebuilds the word from the record. A repair
  // takes the same steps with the failed lookup's key as both addresses and changes no bit.
  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    LOAD,
    READ_OLD,
    WRITE_OLD,
    READ_NEW,
    WRITE_NEW
  } state_e;

  state_e             state;
  logic               second_copy;     // the swap is done, the old copy follows
  logic               repairing;
  logic               repair_pending;
  logic [47:0]        repair_key, lookup_key;
  logic [8:0]         sweep;
  logic               new_valid;
  logic [2:0]         new_port;
  logic [47:0]        new_address, old_address;
  logic               port_update;
  logic [2:0]         entry_port [ENTRIES];
  logic [ENTRIES-1:0] keep_bits, set_bits;
  logic               check_failed;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      keep_bits[e] = state != CLEAR && (repairing || entry != INDEX_BITS'(e));
      set_bits[e]  = state == WRITE_NEW && !repairing && new_valid && entry == INDEX_BITS'(e);
    end
  end

  assign fetch     = state == IDLE && ready && !repair_pending && dirty[entry] && !write_en && !read_en;
  assign cam_write = state == CLEAR || state == WRITE_OLD || state == WRITE_NEW;

  // The sweep writes each byte twice, once with each copy bit.
  assign write_copy = state == CLEAR ? sweep[8] : !active;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (state == CLEAR)                               update_byte[s] = sweep[7:0];
      else if (state == READ_OLD || state == WRITE_OLD) update_byte[s] = old_address[8*s +: 8];
      else                                              update_byte[s] = new_address[8*s +: 8];

      for (int e = 0; e < ENTRIES; e++)
        rebuilt[s][e] = cam_valid[e] && cam_address[e][8*s +: 8] == compare_byte[s];

      cam_write_data[s] = with_parity((rebuilt_word[s] & keep_bits) | set_bits);
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ_OLD || state == READ_NEW)
      for (int s = 0; s < SLICES; s++) rebuilt_word[s] <= rebuilt[s];
  end

  // The old address is also kept in a memory, because a 32-way read of the flop record costs more than the
  // memory's LUT RAM. The compare bytes are registered so that their selection is not copied into every compare.
  logic [47:0] held_address;

  fap_mem_sdp #(.DEPTH(ENTRIES), .WIDTH(48)) u_held (
    .wr_clk(clk), .wr_en(state == WRITE_NEW && second_copy && !repairing), .wr_addr(entry), .wr_data(new_address),
    .rd_clk(clk), .rd_en(fetch), .rd_addr(entry), .rd_data(held_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= CLEAR;
      sweep          <= '0;
      ready          <= 1'b0;
      active         <= 1'b0;
      second_copy    <= 1'b0;
      repairing      <= 1'b0;
      repair_pending <= 1'b0;
      repair_key     <= '0;
      repair_event   <= 1'b0;
      entry          <= '0;
      dirty          <= '0;
      new_valid      <= 1'b0;
      new_port       <= '0;
      new_address    <= '0;
      old_address    <= '0;
      port_update    <= 1'b0;
      cam_valid      <= '0;
      for (int s = 0; s < SLICES; s++) compare_byte[s] <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_port[e]  <= '0;
        cam_address[e] <= '0;
      end
    end else begin
      if (write_en) dirty[write_index] <= 1'b1;
      if (fetch) dirty[entry] <= 1'b0;

      // One failed lookup waits for repair. Another that fails meanwhile is only counted, and the next
      // lookup that reads its word asks again.
      if (check_failed && !repair_pending) begin
        repair_pending <= 1'b1;
        repair_key     <= lookup_key;
      end

      repair_event <= state == WRITE_NEW && second_copy && repairing;

      // The port changes a cycle after the swap, because a lookup reads the port a cycle after the CAM.
      port_update <= state == WRITE_NEW && !second_copy && !repairing;
      if (port_update) entry_port[entry] <= new_port;

      case (state)
        CLEAR: begin
          sweep <= sweep + 1'b1;
          if (sweep == '1) begin
            ready <= 1'b1;
            state <= IDLE;
          end
        end

        // A repair goes first. A lone command is taken at once, otherwise the dirty entries in turn.
        IDLE: begin
          if (fetch) begin
            state <= LOAD;
          end else begin
            if (repair_pending && ready) begin
              repair_pending <= check_failed;
              if (check_failed) repair_key <= lookup_key;
              repairing      <= 1'b1;
              second_copy    <= 1'b0;
              old_address    <= repair_key;
              new_address    <= repair_key;
              for (int s = 0; s < SLICES; s++) compare_byte[s] <= repair_key[8*s +: 8];
              state          <= READ_OLD;
            end
            if (write_en && dirty == '0) entry <= write_index;
            else if (!dirty[entry])      entry <= entry + 1'b1;
          end
        end

        LOAD: begin
          {new_valid, new_port, new_address} <= read_entry;
          old_address                        <= held_address;
          for (int s = 0; s < SLICES; s++) compare_byte[s] <= held_address[8*s +: 8];
          second_copy                        <= 1'b0;
          repairing                          <= 1'b0;
          state                              <= READ_OLD;
        end

        READ_OLD:  state <= WRITE_OLD;

        WRITE_OLD: begin
          state <= READ_NEW;
          for (int s = 0; s < SLICES; s++) compare_byte[s] <= new_address[8*s +: 8];
        end

        READ_NEW:  state <= WRITE_NEW;

        // The search moves on after an update, so an entry that is written again and again cannot hold
        // back the others. Its newest value waits for the next round.
        WRITE_NEW: begin
          second_copy <= !second_copy;
          state       <= second_copy ? IDLE : READ_OLD;
          if (!second_copy) active <= !active;
          for (int s = 0; s < SLICES; s++) compare_byte[s] <= old_address[8*s +: 8];
          if (second_copy && !repairing) begin
            entry              <= entry + 1'b1;
            cam_address[entry] <= new_address;
            cam_valid[entry]   <= new_valid;
          end
          if (second_copy) repairing <= 1'b0;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // MATCH
  // A lookup during the sweep after reset misses, as it would in the cleared table.
  logic        key_seen;
  logic        match_valid;
  logic [47:0] read_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_seen    <= 1'b0;
      match_valid <= 1'b0;
      read_key    <= '0;
      lookup_key  <= '0;
    end else begin
      key_seen    <= key_valid;
      match_valid <= lookup_read;
      if (lookup_read) read_key <= key;
      if (match_valid) lookup_key <= read_key;
    end
  end

  // LOOKUP CHECK
  // The parity is registered beside the match and gates the hit after the flop, because the match tree
  // already fills the cycle after the block RAM. The injected flips reach the parity alone. A failed check
  // forces a miss, so a flip on the match path would change nothing.
  logic [SLICES*WORD_BITS-1:0] inject_mask;
  logic [ENTRIES-1:0]          cam_data [SLICES];
  logic [SLICES*4-1:0]         byte_bad;

  fap_ecc_inject #(.WIDTH(SLICES * WORD_BITS), .FLIP_BIT('{0, 31, 32, 44, 88, 143, 168, 187}), .FRAMED(1'b0))
  u_inject (
    .clk, .rst_n, .arm(inject_arm), .arm_data(inject_data), .mem_write(match_valid), .mem_first(1'b0),
    .mask(inject_mask), .status(inject_status)
  );

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [WORD_BITS-1:0] word;
      word        = cam_word[s] ^ inject_mask[WORD_BITS*s +: WORD_BITS];
      cam_data[s] = cam_word[s][ENTRIES-1:0];
      for (int b = 0; b < ENTRIES / 8; b++) byte_bad[4*s + b] = ^word[8*b +: 8] ^ word[ENTRIES + b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) check_failed <= 1'b0;
    else        check_failed <= CHECK && match_valid && |byte_bad;
  end

  // LOWEST MATCHING ENTRY
  // The pick is a balanced tree, node n over nodes 2n and 2n+1 with entry e at leaf ENTRIES + e, because
  // it follows the block RAM output in the same cycle. A chain of and-or terms missed the clock.
  logic       match_hit;
  logic       tree_hit  [1:2*ENTRIES-1];
  logic [2:0] tree_port [1:2*ENTRIES-1];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      tree_hit[ENTRIES + e] = match_valid;
      for (int s = 0; s < SLICES; s++) tree_hit[ENTRIES + e] &= cam_data[s][e];
      tree_port[ENTRIES + e] = entry_port[e];
    end
    for (int n = ENTRIES - 1; n >= 1; n--) begin
      tree_hit[n]  = tree_hit[2*n] || tree_hit[2*n + 1];
      tree_port[n] = tree_hit[2*n] ? tree_port[2*n] : tree_port[2*n + 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      match_hit    <= 1'b0;
      result_port  <= '0;
    end else begin
      result_valid <= key_seen;
      match_hit    <= tree_hit[1];
      result_port  <= tree_port[1];
    end
  end

  assign result_hit   = match_hit && !check_failed;
  assign result_error = check_failed;

endmodule
