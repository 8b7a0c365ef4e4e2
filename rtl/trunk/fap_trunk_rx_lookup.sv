// Destination address table of the downlink, held as a block RAM CAM, and its two-cycle lookup.
module fap_trunk_rx_lookup #(
  parameter int  ENTRIES     = 32,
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
  output logic [2:0]            result_port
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
  // Slice s holds bit e at address {copy, byte s of entry e} for every valid entry e. Lookups read the
  // active copy, and an entry change is made whole in the other copy before the copies swap. The
  // update engine reads a mirror of the table instead of the CAM, so lookups never hold it up.
  logic               active;
  logic               ready;           // both copies cleared since reset
  logic               lookup_read;
  logic               mirror_read, cam_write;
  logic               write_copy;
  logic [7:0]         update_byte [SLICES];
  logic [ENTRIES-1:0] cam_write_data [SLICES];
  logic [ENTRIES-1:0] cam_data [SLICES];
  logic [ENTRIES-1:0] mirror_data [SLICES];

  assign lookup_read = key_valid && ready;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    fap_mem_sdp #(.DEPTH(512), .WIDTH(ENTRIES)) u_slice (
      .wr_clk(clk), .wr_en(cam_write), .wr_addr({write_copy, update_byte[s]}), .wr_data(cam_write_data[s]),
      .rd_clk(clk), .rd_en(lookup_read), .rd_addr({active, key[8*s +: 8]}), .rd_data(cam_data[s])
    );

    fap_mem_sdp #(.DEPTH(256), .WIDTH(ENTRIES)) u_mirror (
      .wr_clk(clk), .wr_en(cam_write), .wr_addr(update_byte[s]), .wr_data(cam_write_data[s]),
      .rd_clk(clk), .rd_en(mirror_read), .rd_addr(update_byte[s]), .rd_data(mirror_data[s])
    );
  end

  // UPDATE ENGINE
  // Each copy is changed by two read-modify-writes per slice, one clearing the entry's bit at its old
  // address and one setting it at the new. The mirror takes the same writes in both passes, so in the
  // second pass it already holds the final words and the changes leave them as they are.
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
  logic [8:0]         sweep;
  logic               new_valid;
  logic [2:0]         new_port;
  logic [47:0]        new_address, old_address;
  logic               port_update;
  logic [2:0]         entry_port [ENTRIES];
  logic [ENTRIES-1:0] keep_bits, set_bits;

  // Written data is the read data with the entry's bit cleared or set, and all zero during the sweep.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      keep_bits[e] = state != CLEAR && (state != WRITE_OLD || entry != INDEX_BITS'(e));
      set_bits[e]  = state == WRITE_NEW && new_valid && entry == INDEX_BITS'(e);
    end
  end

  assign fetch       = state == IDLE && ready && dirty[entry] && !write_en && !read_en;
  assign mirror_read = state == READ_OLD || state == READ_NEW;
  assign cam_write   = state == CLEAR || state == WRITE_OLD || state == WRITE_NEW;

  // The sweep writes each mirror address twice, once with each copy bit of the CAM.
  assign write_copy = state == CLEAR ? sweep[8] : !active;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (state == CLEAR)                               update_byte[s] = sweep[7:0];
      else if (state == READ_OLD || state == WRITE_OLD) update_byte[s] = old_address[8*s +: 8];
      else                                              update_byte[s] = new_address[8*s +: 8];

      cam_write_data[s] = (mirror_data[s] & keep_bits) | set_bits;
    end
  end

  // The CAM's own copy of each entry's address tells where the old bits sit.
  fap_mem_sdp #(.DEPTH(ENTRIES), .WIDTH(48)) u_held (
    .wr_clk(clk), .wr_en(state == WRITE_NEW && second_copy), .wr_addr(entry), .wr_data(new_address),
    .rd_clk(clk), .rd_en(fetch), .rd_addr(entry), .rd_data(old_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= CLEAR;
      sweep       <= '0;
      ready       <= 1'b0;
      active      <= 1'b0;
      second_copy <= 1'b0;
      entry       <= '0;
      dirty       <= '0;
      new_valid   <= 1'b0;
      new_port    <= '0;
      new_address <= '0;
      port_update <= 1'b0;
      for (int e = 0; e < ENTRIES; e++) entry_port[e] <= '0;
    end else begin
      if (write_en) dirty[write_index] <= 1'b1;
      if (fetch) dirty[entry] <= 1'b0;

      // The port changes a cycle after the swap, because a lookup reads the port a cycle after the CAM.
      port_update <= state == WRITE_NEW && !second_copy;
      if (port_update) entry_port[entry] <= new_port;

      case (state)
        CLEAR: begin
          sweep <= sweep + 1'b1;
          if (sweep == '1) begin
            ready <= 1'b1;
            state <= IDLE;
          end
        end

        // A lone command is taken at once, otherwise the dirty entries are taken in turn.
        IDLE: begin
          if (fetch)
            state <= LOAD;
          else if (write_en && dirty == '0)
            entry <= write_index;
          else if (!dirty[entry])
            entry <= entry + 1'b1;
        end

        LOAD: begin
          {new_valid, new_port, new_address} <= read_entry;
          second_copy                        <= 1'b0;
          state                              <= READ_OLD;
        end

        READ_OLD:  state <= WRITE_OLD;
        WRITE_OLD: state <= READ_NEW;
        READ_NEW:  state <= WRITE_NEW;

        // The search moves on after an update, so an entry that is written again and again cannot hold
        // back the others. Its newest value waits for the next round.
        WRITE_NEW: begin
          second_copy <= !second_copy;
          state       <= second_copy ? IDLE : READ_OLD;
          if (!second_copy) active <= !active;
          if (second_copy) entry <= entry + 1'b1;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // MATCH
  // A lookup during the sweep after reset misses, as it would in the cleared table.
  logic key_seen;
  logic match_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_seen    <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      key_seen    <= key_valid;
      match_valid <= lookup_read;
    end
  end

  // LOWEST MATCHING ENTRY
  // The pick is a balanced tree, node n over nodes 2n and 2n+1 with entry e at leaf ENTRIES + e, because
  // it follows the block RAM output in the same cycle. A chain of and-or terms missed the clock.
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
      result_hit   <= 1'b0;
      result_port  <= '0;
    end else begin
      result_valid <= key_seen;
      result_hit   <= tree_hit[1];
      result_port  <= tree_port[1];
    end
  end

endmodule
