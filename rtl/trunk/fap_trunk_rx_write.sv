// Downlink buffer write side: admission, page allocation, commit and drop of received frames.
module fap_trunk_rx_write (
  input  logic         clk,
  input  logic         rst_n,
  // frame words after lookup and FCS check
  input  logic         word_valid,
  input  logic         word_midhaul,     // the word belongs to the midhaul frame
  input  logic         word_sof,
  input  logic         word_eof,
  input  logic         word_abort,       // the kind 1 frame in progress ends here without its end word
  input  logic         word_midhaul_abort,
  input  logic [5:0]   word_index,       // word number in the frame, saturating at 48
  input  logic [4:0]   word_last,
  input  logic [269:0] word,
  input  logic         word_hit,         // with word_sof
  input  logic [2:0]   word_port,        // with word_sof
  input  logic         word_error,       // with word_eof: an error word was seen in the frame
  input  logic         word_oversize,    // with word_eof
  input  logic         word_runt,        // with word_eof
  input  logic         word_good,        // with word_eof: FCS residue matched
  // port classes and backhaul caps
  input  logic [7:0]   port_is_fronthaul,
  input  logic [7:0]   port_is_midhaul,
  input  logic [7:0]   cap_pages [8],
  input  logic [7:0]   reserve_pages,    // reserve of each fronthaul port
  input  logic [7:0]   midhaul_guard,    // shared pages that backhaul leaves to midhaul ports
  // buffer write
  output logic         buffer_write,
  output logic [9:0]   buffer_address,
  output logic [287:0] buffer_data,
  output logic         next_write,
  output logic [6:0]   next_address,
  output logic [6:0]   next_page,
  // committed frames
  output logic         commit_valid,
  output logic [2:0]   commit_port,
  output logic         commit_fronthaul, // admitted while its port was set to fronthaul
  output logic [6:0]   commit_first,
  output logic [6:0]   commit_last,
  output logic [10:0]  commit_bytes,
  // pages released by the read side
  input  logic         free_valid,
  input  logic [6:0]   free_page,
  input  logic [2:0]   free_port,
  input  logic         free_fronthaul,
  // events
  output logic         event_frame,
  output logic         event_miss,
  output logic         event_abort,
  output logic         event_error,
  output logic         event_runt,
  output logic         event_oversize,
  output logic         event_fcs,
  output logic         event_no_room,
  output logic [2:0]   event_port,
  output logic         event_kind3_frame,
  output logic         event_kind3_abort,
  // status
  output logic [7:0]   class_ready,      // port p may change its class
  output logic         reserve_idle,     // no page is charged to a fronthaul reserve
  output logic [3:0]   fronthaul_ports,
  output logic [7:0]   port_pages [8],
  output logic [7:0]   shared_size,
  output logic [7:0]   shared_used,
  output logic [7:0]   free_pages
);

  localparam int PAGES          = 128;
  localparam int PAGE_WORDS     = 8;
  localparam int PAGE_BITS      = 7;
  localparam int OFFSET_BITS    = 3;
  localparam int FRAME_PAGES    = 6;     // one 1522-byte frame
  localparam int FRAME_WORDS    = FRAME_PAGES * PAGE_WORDS;
  localparam int CHANGE_MARGIN  = 2 * FRAME_PAGES;   // admitted with the old class after a change
  localparam int TRANSIT_MARGIN = 4;     // freed pages still on their way to the pool

  // FRAME IN PROGRESS
  // This is the kind 1 context. The midhaul frame has a context of its own below.
  logic                 data_valid;
  logic                 active;
  logic [2:0]           active_port;
  logic                 active_fronthaul;
  logic [PAGE_BITS-1:0] active_page;
  logic [2:0]           active_pages;

  // Pages of the frame in progress sit in a ring of slots. A dropped frame leaves its pages there as
  // spares, and the next frame writes over them in the same order, so a drop never returns pages.
  logic [PAGE_BITS-1:0] slot [8];
  logic [2:0]           slot_base;
  logic [2:0]           spare;

  // PAGE POOL
  // Two pages are kept ready, because a frame that crosses into a new page with its end word can be
  // followed at once by a start word.
  logic [1:0]           pool_count;
  logic [PAGE_BITS-1:0] pool_page [2];
  logic                 pool_valid;
  logic                 pool_pending;     // a free-list read returns this cycle
  logic [PAGE_BITS:0]   fresh;            // pages never used since reset
  logic [PAGE_BITS:0]   free_write_pointer, free_read_pointer;
  logic [PAGE_BITS:0]   free_count;
  logic                 free_read;
  logic [PAGE_BITS-1:0] free_read_data;

  // Pages come back from the read side and from dropped midhaul frames, never both in one cycle.
  logic                 release_valid;
  logic [PAGE_BITS-1:0] release_page;
  logic [2:0]           release_port;
  logic                 release_fronthaul;

  assign data_valid = word_valid && !word_midhaul;
  assign free_count = free_write_pointer - free_read_pointer;
  assign pool_valid = pool_count != 0;

  fap_mem_sdp #(.DEPTH(PAGES), .WIDTH(PAGE_BITS)) u_free_list (
    .wr_clk(clk), .wr_en(release_valid), .wr_addr(free_write_pointer[PAGE_BITS-1:0]), .wr_data(release_page),
    .rd_clk(clk), .rd_en(free_read), .rd_addr(free_read_pointer[PAGE_BITS-1:0]), .rd_data(free_read_data)
  );

  // ADMISSION
  logic [7:0] used [8];
  logic [7:0] shared [8];        // pages of the port's frames admitted as backhaul
  logic [7:0] port_room;         // backhaul: cap and shared pool
  logic [7:0] room_after_same;   // the same with a kind 3 frame to the port admitted in the cycle before
  logic [7:0] room_after_other;  // the same with a kind 3 frame to another port admitted in the cycle before
  logic [7:0] kind3_room;        // backhaul: cap and shared pool less the spare pages
  logic       kind3_reserve_fits; // fronthaul: the spare pages fit beside the shared charge
  logic       kind3_added;       // a kind 3 frame was charged to the shared pool in the previous cycle
  logic [2:0] kind3_added_port;
  logic [7:0] data_room;
  logic [7:0] reserve_one;       // fronthaul: one more page fits the reserve
  logic [7:0] reserve_two;       // fronthaul: two more pages fit
  logic       took_last;         // a reserve page was charged in the previous cycle
  logic [2:0] took_port;
  logic [7:0] reserve_room;
  logic       room;
  logic       midhaul_room;
  logic       abort_now;
  logic [2:0] spare_now;
  logic       start;
  logic       admit;
  logic       new_fronthaul;

  // The reserve flags are registered and miss a page charged in the cycle before. Page takes can be one
  // cycle apart (an end word that opens a page, then a start word), so that case needs two pages of room.
  always_comb begin
    for (int p = 0; p < 8; p++)
      reserve_room[p] = (took_last && took_port == 3'(p)) ? reserve_two[p] : reserve_one[p];
    for (int p = 0; p < 8; p++)
      data_room[p] = !kind3_added ? port_room[p]
                   : kind3_added_port == 3'(p) ? room_after_same[p] : room_after_other[p];
    new_fronthaul = port_is_fronthaul[word_port];
    room          = new_fronthaul ? reserve_room[word_port] : data_room[word_port];
    midhaul_room  = new_fronthaul ? reserve_room[word_port] && kind3_reserve_fits : kind3_room[word_port];
    abort_now     = word_abort && active;
    spare_now     = (abort_now && active_pages > spare) ? active_pages : spare;
    start         = data_valid && word_sof;
    admit         = start && !word_eof && word_hit && room && (spare_now != 0 || pool_valid);
  end

  // PAGE OF EACH WORD
  logic                 in_frame;
  logic [2:0]           page_index;
  logic [2:0]           slot_index;
  logic                 writing;
  logic                 need_page;
  logic                 from_spare;
  logic                 take_pool;
  logic                 short_of_pages;
  logic                 over_reserve;
  logic                 no_page;
  logic                 take;
  logic                 frame_fronthaul;
  logic [2:0]           frame_port;
  logic [PAGE_BITS-1:0] page;
  logic [2:0]           pages_now;
  logic [2:0]           pages_held;

  always_comb begin
    in_frame       = admit || (active && !word_abort && data_valid);
    page_index     = 3'(word_index >> OFFSET_BITS);
    slot_index     = slot_base + page_index;
    writing        = in_frame && word_index < 6'(FRAME_WORDS);
    need_page      = writing && word_index[OFFSET_BITS-1:0] == '0;
    from_spare     = page_index < spare_now;
    frame_fronthaul = admit ? new_fronthaul : active_fronthaul;
    frame_port      = admit ? word_port : active_port;
    short_of_pages  = need_page && !from_spare && !pool_valid;
    over_reserve    = need_page && !admit && active_fronthaul && !reserve_room[active_port];
    no_page         = short_of_pages || over_reserve;
    take            = need_page && !no_page;
    take_pool       = take && !from_spare;
    page            = !need_page ? active_page : from_spare ? slot[slot_index] : pool_page[0];
    pages_now       = need_page ? page_index + 3'd1 : active_pages;
    pages_held      = no_page ? page_index : pages_now;
  end

  logic                 midhaul_write;
  logic [PAGE_BITS-1:0] midhaul_page, midhaul_active_page;
  logic                 midhaul_next_write;

  assign buffer_write   = (writing && !no_page) || midhaul_write;
  assign buffer_address = {word_midhaul ? midhaul_page : page, word_index[OFFSET_BITS-1:0]};
  assign next_write     = (take && page_index != 0) || midhaul_next_write;
  assign next_address   = word_midhaul ? midhaul_active_page : active_page;
  assign next_page      = word_midhaul ? midhaul_page : page;

  fap_ecc_encode u_encode (.word(word), .mem_word(buffer_data));

  // FRAME END
  logic       ending;
  logic       good;
  logic       drop;
  logic [2:0] returned;

  // A backhaul frame gives back what it did not use of its 6 pages, a fronthaul frame all of its pages
  // when it is dropped and none when it is committed.
  always_comb begin
    ending = in_frame && word_eof && !no_page;
    good   = !word_error && !word_oversize && !word_runt && word_good;
    drop   = abort_now || no_page || (ending && !good);
    if (active_fronthaul)
      returned = !drop ? 3'd0 : abort_now ? active_pages : pages_held;
    else
      returned = (ending && good) ? 3'(FRAME_PAGES) - pages_now : 3'(FRAME_PAGES);
  end

  logic                 midhaul_commit;
  logic [PAGE_BITS-1:0] midhaul_first;
  logic [2:0]           midhaul_port;
  logic                 midhaul_fronthaul;

  assign commit_valid     = (ending && good) || midhaul_commit;
  assign commit_port      = word_midhaul ? midhaul_port : active_port;
  assign commit_fronthaul = word_midhaul ? midhaul_fronthaul : active_fronthaul;
  assign commit_first     = word_midhaul ? midhaul_first : slot[slot_base];
  assign commit_last      = word_midhaul ? midhaul_page : page;
  assign commit_bytes     = {word_index, 5'd0} + 11'(word_last) + 11'd1;

  // MIDHAUL CONTEXT
  logic       midhaul_admit, midhaul_take, midhaul_frame_fronthaul;
  logic [2:0] midhaul_frame_port;
  logic       midhaul_back;
  logic [2:0] midhaul_returned;
  logic       drain_valid, drain_fronthaul;
  logic [6:0] drain_page;
  logic [2:0] drain_port;
  logic       midhaul_start, midhaul_miss, midhaul_no_room, midhaul_error, midhaul_oversize, midhaul_runt,
              midhaul_fcs;
  logic [2:0] midhaul_event_port;

  fap_trunk_rx_midhaul u_midhaul (
    .clk, .rst_n,
    .word_valid(word_valid && word_midhaul), .word_sof, .word_eof, .word_abort(word_midhaul_abort),
    .word_index, .word_hit, .word_port, .word_error, .word_oversize, .word_runt, .word_good,
    .new_fronthaul, .room(midhaul_room), .reserve_room, .pool_valid, .pool_page(pool_page[0]),
    .admit(midhaul_admit), .take(midhaul_take), .buffer_write(midhaul_write), .page(midhaul_page),
    .active_page(midhaul_active_page), .next_write(midhaul_next_write),
    .frame_fronthaul(midhaul_frame_fronthaul), .frame_port(midhaul_frame_port),
    .commit_valid(midhaul_commit), .commit_first(midhaul_first),
    .back(midhaul_back), .returned(midhaul_returned),
    .active_port(midhaul_port), .active_fronthaul(midhaul_fronthaul),
    .release_busy(free_valid), .drain_valid, .drain_page, .drain_port, .drain_fronthaul,
    .event_start(midhaul_start), .event_abort(event_kind3_abort), .event_miss(midhaul_miss),
    .event_no_room(midhaul_no_room), .event_error(midhaul_error), .event_oversize(midhaul_oversize),
    .event_runt(midhaul_runt), .event_fcs(midhaul_fcs), .event_port(midhaul_event_port)
  );

  always_comb begin
    release_valid     = free_valid || drain_valid;
    release_page      = free_valid ? free_page : drain_page;
    release_port      = free_valid ? free_port : drain_port;
    release_fronthaul = free_valid ? free_fronthaul : drain_fronthaul;
  end

  // EVENTS
  // Each dropped frame is counted once: abort, then miss or no room at the start word, then error,
  // oversize, runt and FCS at the end word. A one-word frame is never admitted. Only one context sees a
  // word in a cycle, and the midhaul abort that follows a flush meets no kind 1 event but a start.
  always_comb begin
    event_frame         = start || midhaul_start;
    event_kind3_frame   = midhaul_start;
    event_abort         = abort_now;
    event_miss          = (start && !word_hit) || midhaul_miss;
    event_no_room       = (start && !word_eof && word_hit && !admit) || no_page || midhaul_no_room;
    event_error         = (start && word_eof && word_hit && word_error) || (ending && word_error) || midhaul_error;
    event_oversize      = (ending && !word_error && word_oversize) || midhaul_oversize;
    event_runt          = (start && word_eof && word_hit && !word_error)
                       || (ending && !word_error && !word_oversize && word_runt) || midhaul_runt;
    event_fcs           = (ending && !word_error && !word_oversize && !word_runt && !word_good) || midhaul_fcs;
    event_port          = word_midhaul ? midhaul_event_port : (start && !no_page) ? word_port : active_port;
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active           <= 1'b0;
      active_port      <= '0;
      active_fronthaul <= 1'b0;
      active_page      <= '0;
      active_pages     <= '0;
      slot_base        <= '0;
      spare            <= '0;
      for (int s = 0; s < 8; s++) slot[s] <= '0;
    end else begin
      if (admit) begin
        active           <= 1'b1;
        active_port      <= word_port;
        active_fronthaul <= port_is_fronthaul[word_port];
      end else if (abort_now) begin
        active <= 1'b0;
      end

      if (take) active_page <= page;
      if (in_frame) active_pages <= pages_now;
      if (take_pool) slot[slot_index] <= pool_page[0];

      if (no_page || ending) active <= 1'b0;

      if (ending && good) begin
        slot_base <= slot_base + pages_now;
        spare     <= (spare_now > pages_now) ? spare_now - pages_now : 3'd0;
      end else if (no_page || ending) begin
        // A frame cut for want of a page leaves the slot of that page unfilled, and the slot still
        // names a page of an earlier frame. It must not become a spare, or the next frame writes
        // over a page that the read side has still to send.
        spare <= (pages_held > spare_now) ? pages_held : spare_now;
      end else begin
        spare <= spare_now;
      end
    end
  end

  // POOL REFILL
  logic [1:0]           refill_count;
  logic [PAGE_BITS-1:0] refill_page [2];
  logic                 take_fresh;
  logic                 take_any;

  assign take_any = take_pool || midhaul_take;

  always_comb begin
    refill_count   = pool_count - 2'(take_any);
    refill_page[0] = take_any ? pool_page[1] : pool_page[0];
    refill_page[1] = pool_page[1];
    if (pool_pending) begin
      refill_page[refill_count[0]] = free_read_data;
      refill_count                 = refill_count + 1'b1;
    end

    take_fresh = refill_count != 2'd2 && fresh != (PAGE_BITS+1)'(PAGES);
    free_read  = refill_count != 2'd2 && fresh == (PAGE_BITS+1)'(PAGES) && free_count != 0;
    if (take_fresh) begin
      refill_page[refill_count[0]] = fresh[PAGE_BITS-1:0];
      refill_count                 = refill_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_count         <= '0;
      pool_page[0]       <= '0;
      pool_page[1]       <= '0;
      pool_pending       <= 1'b0;
      fresh              <= '0;
      free_write_pointer <= '0;
      free_read_pointer  <= '0;
    end else begin
      pool_count   <= refill_count;
      pool_page[0] <= refill_page[0];
      pool_page[1] <= refill_page[1];
      pool_pending <= free_read;
      if (take_fresh)  fresh <= fresh + 1'b1;
      if (free_read)   free_read_pointer <= free_read_pointer + 1'b1;
      if (release_valid) free_write_pointer <= free_write_pointer + 1'b1;
    end
  end

  // ACCOUNTING
  // A backhaul frame is charged 6 pages at its start word and the unused pages come back at the end
  // word. A fronthaul frame is charged each page as it takes it. The read side returns each page as
  // it leaves it. A frame keeps the class it was admitted with until its last page is back, and its
  // pages are charged and returned under that class, so a class change never moves a charge between
  // the reserve and the shared pool.
  // The two contexts never give back a charge in the same cycle, so their returns are merged with an or.
  logic [7:0] add_here, take_here, free_here;
  logic [2:0] back_pages [8];
  logic [2:0] back_shared [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic here, midhaul_here;
      here           = (drop || ending) && active_port == 3'(p);
      midhaul_here   = midhaul_back && midhaul_port == 3'(p);
      add_here[p]    = (admit || midhaul_admit) && !new_fronthaul && word_port == 3'(p);
      take_here[p]   = (take && frame_fronthaul && frame_port == 3'(p))
                    || (midhaul_take && midhaul_frame_fronthaul && midhaul_frame_port == 3'(p));
      back_pages[p]  = (here ? returned : 3'd0) | (midhaul_here ? midhaul_returned : 3'd0);
      back_shared[p] = (here && !active_fronthaul ? returned : 3'd0)
                     | (midhaul_here && !midhaul_fronthaul ? midhaul_returned : 3'd0);
      free_here[p]   = release_valid && release_port == 3'(p);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      took_last <= 1'b0;
      took_port <= '0;
      for (int p = 0; p < 8; p++) begin
        used[p]   <= '0;
        shared[p] <= '0;
      end
    end else begin
      took_last <= (take && frame_fronthaul) || (midhaul_take && midhaul_frame_fronthaul);
      took_port <= midhaul_take ? midhaul_frame_port : frame_port;
      for (int p = 0; p < 8; p++) begin
        used[p]   <= used[p]
                   + (add_here[p] ? 8'(FRAME_PAGES) : 8'd0)
                   + 8'(take_here[p])
                   - 8'(back_pages[p])
                   - 8'(free_here[p]);
        shared[p] <= shared[p]
                   + (add_here[p] ? 8'(FRAME_PAGES) : 8'd0)
                   - 8'(back_shared[p])
                   - 8'(free_here[p] && !release_fronthaul);
      end
    end
  end

  // Room is registered for every port and lags one cycle. Admitted start words of one kind are at
  // least two cycles apart unless the first frame is aborted, and then its charge is returned in the
  // cycle the second is admitted. A kind 1 start word right after a kind 3 one is allowed for below.
  // The shared charges are summed as a tree to keep the path short.
  logic [7:0] pool_charge [8];
  logic [7:0] pair_sum [4];
  logic [7:0] quad_sum [2];
  logic [7:0] shared_sum;
  logic [7:0] reserve_used [8];
  logic [3:0] fronthaul_count;

  // RESERVE MULTIPLES
  // The pool limits for each count of fronthaul ports are registered ahead, so a class change reaches
  // admission in one cycle. They lag a reserve write by two cycles, which is safe because the reserve
  // grows only while no port is fronthaul and a smaller reserve leaves the old limits conservative.
  logic [10:0]        multiple [9];   // k reserves
  logic signed [11:0] size_for [9];   // shared pool with k fronthaul ports
  logic signed [11:0] limit_for [9];  // largest shared charge that still admits a backhaul frame
  logic signed [12:0] guard_for [9];  // the same for a backhaul port while a port is midhaul
  logic signed [11:0] change_for [9]; // largest shared charge that lets a port become fronthaul

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 9; k++) begin
        multiple[k]   <= '0;
        size_for[k]   <= 12'sd0;
        limit_for[k]  <= -12'sd1;
        guard_for[k]  <= -13'sd1;
        change_for[k] <= -12'sd1;
      end
    end else begin
      multiple[0] <= '0;
      multiple[1] <= 11'(reserve_pages);
      multiple[2] <= 11'(reserve_pages) << 1;
      multiple[3] <= (11'(reserve_pages) << 1) + 11'(reserve_pages);
      multiple[4] <= 11'(reserve_pages) << 2;
      multiple[5] <= (11'(reserve_pages) << 2) + 11'(reserve_pages);
      multiple[6] <= (11'(reserve_pages) << 2) + (11'(reserve_pages) << 1);
      multiple[7] <= (11'(reserve_pages) << 3) - 11'(reserve_pages);
      multiple[8] <= 11'(reserve_pages) << 3;

      for (int k = 0; k < 9; k++) begin
        size_for[k]  <= 12'(PAGES) - 12'(multiple[k]);
        limit_for[k] <= 12'(PAGES - FRAME_PAGES - TRANSIT_MARGIN) - 12'(multiple[k]);
        guard_for[k] <= 13'(PAGES - FRAME_PAGES - TRANSIT_MARGIN) - 13'(multiple[k]) - 13'(midhaul_guard);
      end
      for (int k = 0; k < 8; k++) change_for[k] <= 12'(PAGES - CHANGE_MARGIN) - 12'(multiple[k+1]);
      change_for[8] <= -12'sd1;
    end
  end

  // A fronthaul port draws from the shared pool only for frames admitted before it became one.
  always_comb begin
    for (int p = 0; p < 8; p++) pool_charge[p] = port_is_fronthaul[p] ? shared[p] : used[p];
    for (int k = 0; k < 4; k++) pair_sum[k] = pool_charge[2*k] + pool_charge[2*k+1];
    for (int k = 0; k < 2; k++) quad_sum[k] = pair_sum[2*k] + pair_sum[2*k+1];
    shared_sum = quad_sum[0] + quad_sum[1];

    for (int p = 0; p < 8; p++) reserve_used[p] = used[p] - shared[p];

    fronthaul_count = '0;
    for (int p = 0; p < 8; p++) fronthaul_count += 4'(port_is_fronthaul[p]);
  end

  // Backhaul stops 4 pages short of the shared pool size, because a page that the read side has
  // freed takes two cycles to reach the pool. A fronthaul page within its reserve then always finds
  // a page in the pool, and the reserves need no check on the whole buffer.
  // The kind 3 context draws every page from the pool, so its limits also leave room for the spare
  // pages that the kind 1 context holds. A kind 1 start word can follow a kind 3 start word in the
  // next cycle, before the registered room has seen that charge, so the limits one frame lower are
  // kept ready for it. A kind 3 frame for a fronthaul port also needs the spares to fit beside the
  // shared charge, because the pages that a dropped fronthaul frame leaves as spares are no longer
  // charged to its reserve.
  logic signed [11:0] shared_limit, shared_limit_kind3;
  logic signed [12:0] guard_limit, guard_limit_kind3;
  logic               shared_fits, guard_fits, shared_fits_after, guard_fits_after;
  logic               shared_fits_kind3, guard_fits_kind3, reserve_fits_kind3;
  logic [7:0]         guarded;          // a backhaul port while some port is midhaul

  always_comb begin
    shared_limit       = limit_for[fronthaul_count];
    guard_limit        = guard_for[fronthaul_count];
    shared_limit_kind3 = shared_limit - 12'(spare);
    guard_limit_kind3  = guard_limit - 13'(spare);
    shared_fits        = $signed({4'd0, shared_sum}) <= shared_limit;
    guard_fits         = $signed({5'd0, shared_sum}) <= guard_limit;
    shared_fits_after  = $signed({4'd0, shared_sum}) + 12'sd6 <= shared_limit;
    guard_fits_after   = $signed({5'd0, shared_sum}) + 13'sd6 <= guard_limit;
    shared_fits_kind3  = $signed({4'd0, shared_sum}) <= shared_limit_kind3;
    guard_fits_kind3   = $signed({5'd0, shared_sum}) <= guard_limit_kind3;
    reserve_fits_kind3 = $signed({4'd0, shared_sum}) <= shared_limit_kind3 + 12'sd6;
    for (int p = 0; p < 8; p++) guarded[p] = port_is_midhaul != '0 && !port_is_midhaul[p];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_room    <= '0;
      room_after_same  <= '0;
      room_after_other <= '0;
      kind3_room   <= '0;
      kind3_added  <= 1'b0;
      kind3_reserve_fits <= 1'b0;
      kind3_added_port <= '0;
      reserve_one  <= '0;
      reserve_two  <= '0;
      reserve_idle <= 1'b1;
      class_ready  <= '1;
      shared_used  <= '0;
      shared_size  <= 8'(PAGES);
      free_pages   <= 8'(PAGES);
      fronthaul_ports <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        reserve_one[p] <= 9'(reserve_used[p]) + 9'd1 <= 9'(reserve_pages);
        reserve_two[p] <= 9'(reserve_used[p]) + 9'd2 <= 9'(reserve_pages);
        port_room[p]   <= 9'(used[p]) + 9'(FRAME_PAGES) <= 9'(cap_pages[p])
                       && (guarded[p] ? guard_fits : shared_fits);
        room_after_same[p]  <= 9'(used[p]) + 9'(2 * FRAME_PAGES) <= 9'(cap_pages[p])
                            && (guarded[p] ? guard_fits_after : shared_fits_after);
        room_after_other[p] <= 9'(used[p]) + 9'(FRAME_PAGES) <= 9'(cap_pages[p])
                            && (guarded[p] ? guard_fits_after : shared_fits_after);
        kind3_room[p]  <= 9'(used[p]) + 9'(FRAME_PAGES) <= 9'(cap_pages[p])
                       && (guarded[p] ? guard_fits_kind3 : shared_fits_kind3);
      end
      kind3_reserve_fits <= reserve_fits_kind3;
      kind3_added      <= midhaul_admit && !new_fronthaul;
      kind3_added_port <= word_port;

      reserve_idle <= 1'b1;
      for (int p = 0; p < 8; p++) if (reserve_used[p] != 8'd0) reserve_idle <= 1'b0;
      fronthaul_ports <= fronthaul_count;

      // CLASS CHANGE
      // A port may change class only with no page charged to it, and a backhaul port only while the shared
      // pool can give up a reserve at once. The pool keeps a margin for frames admitted during the four
      // cycles in which the new class reaches admission.
      for (int p = 0; p < 8; p++)
        class_ready[p] <= used[p] == 8'd0
                       && (port_is_fronthaul[p] || $signed({4'd0, shared_sum}) <= change_for[fronthaul_count]);

      shared_used  <= shared_sum;
      shared_size  <= 8'(size_for[fronthaul_count]);
      free_pages   <= 8'(PAGES) - 8'(fresh) + 8'(free_count) + 8'(pool_count) + 8'(pool_pending) + 8'(spare);
    end
  end

  assign port_pages = used;

endmodule
