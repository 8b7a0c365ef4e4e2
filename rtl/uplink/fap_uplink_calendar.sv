// Fronthaul calendar: slot map, completion order and the read cursor.
module fap_uplink_calendar
  import fap_pkg::*;
#(
  parameter int READ_LEAD = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [PORTS-1:0]      cmpl_valid,
  input  fap_desc_t             cmpl_desc [PORTS],

  output logic [HOLD_CYCLES-2:1] slot_map,     // slot j cycles ahead is fronthaul
  output logic                  horizon_busy,  // slot HOLD_CYCLES-1 cycles ahead is fronthaul

  output logic                  read_valid,    // the next fronthaul word is read in the following cycle
  output logic [2:0]            read_port,
  output logic [8:0]            read_addr,
  output logic                  read_sof,
  output logic                  read_eof,
  output logic [5:0]            read_words,
  output logic [4:0]            read_last,
  output logic [12:0]           read_stamp,
  output logic                  read_bad,      // the frame's entry failed its check, send it with err set

  input  logic                  inject_arm,
  input  logic [17:0]           inject_data,
  output logic [31:0]           inject_status,
  output logic                  corrected_event,
  output logic                  uncorrectable_event,

  output logic [11:0]           backlog,       // fronthaul slots booked at or beyond the horizon
  output logic [9:0]            queued,        // frames waiting for their first read
  output logic                  overflow_event
);

  localparam int HORIZON = HOLD_CYCLES - 1;

  typedef struct packed {
    logic [8:0]  addr;
    logic [5:0]  words;
    logic [4:0]  last;
    logic [12:0] stamp;
  } frame_t;

  typedef struct packed {
    logic [2:0] port;
    frame_t     frame;
  } entry_t;


  // COMPLETION STROBES
  logic [PORTS-1:0] strobe;
  logic [5:0]       strobe_words [PORTS];
  frame_t           strobe_frame [PORTS];
  logic [8:0]       strobe_sum;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    /* verilator lint_off UNUSEDSIGNAL */    // the arrival is implied by the strobe cycle
    fap_desc_t desc;
    /* verilator lint_on UNUSEDSIGNAL */

    assign desc            = cmpl_desc[p];
    assign strobe[p]       = cmpl_valid[p] && desc.class_ == CLASS_FRONTHAUL;
    assign strobe_words[p] = desc.words;
    assign strobe_frame[p] = {desc.addr, desc.words, 5'(desc.bytes[4:0] - 5'd1), desc.stamp[12:0]};
  end

  always_comb begin
    strobe_sum = '0;
    for (int p = 0; p < PORTS; p++)
      if (strobe[p]) strobe_sum = strobe_sum + 9'(strobe_words[p]);
  end

  // HORIZON
  // A frame strobed in cycle c starts no earlier than slot c+HORIZON, and every booked slot from the
  // oldest frame's earliest slot onwards is contiguous, so the horizon slot is busy exactly while
  // booked words remain. The word sum of this cycle's strobes is registered before it is added, so
  // ahead may stand at -1 for one cycle while those words are still incoming.
  logic signed [11:0] ahead;
  logic [8:0]         incoming;
  logic               incoming_any;

  assign horizon_busy = (|strobe) || incoming_any || (ahead > 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead        <= '0;
      incoming     <= '0;
      incoming_any <= 1'b0;
      slot_map     <= '0;
    end else begin
      ahead        <= ahead + 12'(incoming) - 12'(horizon_busy);
      incoming     <= strobe_sum;
      incoming_any <= |strobe;
      slot_map     <= {horizon_busy, slot_map[HORIZON-1:2]};
    end
  end

  assign backlog = 12'(ahead + 12'(incoming));

  // COMPLETION ORDER
  // Strobes of one cycle wait in one staging register per port and leave one per cycle, oldest first
  // and lower port first within a cycle. older[p][q] marks q as staged before p.
  logic [PORTS-1:0] staged, drain;
  frame_t           staged_frame [PORTS];
  logic [PORTS-1:0] older [PORTS];
  logic             drain_any;
  entry_t           drain_entry;

  always_comb begin
    drain_entry = '0;
    for (int p = 0; p < PORTS; p++) begin
      drain[p] = staged[p] && !(|(staged & older[p]));
      if (drain[p]) drain_entry = {3'(p), staged_frame[p]};
    end
  end

  assign drain_any = |staged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
      for (int p = 0; p < PORTS; p++) begin
        older[p]        <= '0;
        staged_frame[p] <= '0;
      end
    end else begin
      staged <= (staged & ~drain) | strobe;
      for (int p = 0; p < PORTS; p++) begin
        if (strobe[p]) begin
          older[p] <= (staged & ~drain) | (strobe & PORTS'((1 << p) - 1));
          staged_frame[p] <= strobe_frame[p];
        end else begin
          older[p] <= older[p] & ~strobe;
        end
      end
    end
  end

  // DESCRIPTOR QUEUE
  // Two block RAMs hold the frames in calendar order, each entry under a shortened (72,64) code, with a
  // second copy of port, address and word count under its own code. A double error in the entry then
  // still leaves the fields that keep the booked slots and the ingress buffer in step.
  typedef struct packed {
    logic [2:0] port;
    logic [8:0] addr;
    logic [5:0] words;
  } copy_t;

  typedef struct packed {
    logic [7:0]  copy_check;
    copy_t       copy;
    logic [7:0]  entry_check;
    entry_t      entry;
  } stored_t;

  logic [8:0]  wr_ptr, rd_ptr;
  logic [9:0]  stored;
  logic        head_valid, head_take, fetch;
  entry_t      head;
  logic        head_bad;
  stored_t     write_word, read_word;
  logic [69:0] inject_mask;

  function automatic copy_t copy_of(input entry_t entry);
    return '{port: entry.port, addr: entry.frame.addr, words: entry.frame.words};
  endfunction

  always_comb begin
    write_word.entry       = drain_entry;
    write_word.entry_check = fap_ecc_pkg::encode64(64'(drain_entry));
    write_word.copy        = copy_of(drain_entry);
    write_word.copy_check  = fap_ecc_pkg::encode64(64'(copy_of(drain_entry)));
  end

  // QUEUE INJECTION
  fap_ecc_inject #(.WIDTH(70), .FLIP_BIT('{0, 23, 33, 36, 44, 61, 62, 69}), .FRAMED(1'b0)) u_inject (
    .clk, .rst_n, .arm(inject_arm), .arm_data(inject_data), .mem_write(drain_any), .mem_first(1'b0),
    .mask(inject_mask), .status(inject_status)
  );

  fap_mem_sdp #(.DEPTH(512), .WIDTH(70)) u_queue (
    .wr_clk(clk), .wr_en(drain_any), .wr_addr(wr_ptr), .wr_data(write_word ^ inject_mask),
    .rd_clk(clk), .rd_en(fetch), .rd_addr(rd_ptr), .rd_data(read_word)
  );

  // HEAD CHECK
  // An entry that fails keeps its slots: port, address and word count come from the copy, and the frame
  // leaves with err set because its last byte count and stamp cannot be trusted.
  logic [65:0] entry_checked, copy_checked;
  entry_t      entry_fixed;
  copy_t       copy_fixed;
  logic        entry_failed, copy_failed, any_corrected;

  assign entry_checked = fap_ecc_pkg::correct64({read_word.entry_check, 28'd0, read_word.entry});
  assign copy_checked  = fap_ecc_pkg::correct64({read_word.copy_check, 46'd0, read_word.copy});
  assign entry_fixed   = entry_checked[35:0];
  assign copy_fixed    = copy_checked[17:0];
  assign entry_failed  = entry_checked[65];
  assign copy_failed   = copy_checked[65];
  assign any_corrected = entry_checked[64] || copy_checked[64] || copy_failed;

  logic unused_check;
  assign unused_check = ^{entry_checked[63:36], copy_checked[63:18]};

  always_comb begin
    head     = entry_fixed;
    head_bad = entry_failed;
    if (entry_failed && !copy_failed) begin
      head.port        = copy_fixed.port;
      head.frame.addr  = copy_fixed.addr;
      head.frame.words = copy_fixed.words;
    end
  end

  assign fetch = stored != '0 && (!head_valid || head_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      stored     <= '0;
      head_valid <= 1'b0;
    end else begin
      if (drain_any) wr_ptr <= wr_ptr + 1'b1;
      if (fetch)     rd_ptr <= rd_ptr + 1'b1;
      stored <= stored + 10'(drain_any) - 10'(fetch);
      if (fetch)          head_valid <= 1'b1;
      else if (head_take) head_valid <= 1'b0;
    end
  end

  assign queued = stored + 10'(head_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_event     <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      corrected_event     <= head_take && !entry_failed && any_corrected;
      uncorrectable_event <= head_take && entry_failed;
    end
  end

  // READ CURSOR
  // The reader follows the slot map READ_LEAD+1 cycles ahead of the trunk: the k-th fronthaul slot
  // carries the k-th fronthaul word in calendar order, so no slot number is stored with a frame.
  logic       cur_valid, cur_sof;
  logic [2:0] cur_port;
  logic [8:0] cur_addr;
  logic [5:0] cur_left, cur_words;
  logic [4:0] cur_last;
  logic [12:0] cur_stamp;
  logic       cur_bad;
  logic       cur_done;

  assign read_valid = slot_map[READ_LEAD+1];
  assign read_port  = cur_port;
  assign read_addr  = cur_addr;
  assign read_sof   = cur_sof;
  assign read_eof   = cur_left == 6'd1;
  assign read_words = cur_words;
  assign read_last  = cur_last;
  assign read_stamp = cur_stamp;
  assign read_bad   = cur_bad;

  assign cur_done  = read_valid && cur_left == 6'd1;
  assign head_take = head_valid && (!cur_valid || cur_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_sof   <= 1'b0;
      cur_port  <= '0;
      cur_addr  <= '0;
      cur_left  <= '0;
      cur_words <= '0;
      cur_last  <= '0;
      cur_stamp <= '0;
      cur_bad   <= 1'b0;
    end else if (head_take) begin
      cur_valid <= 1'b1;
      cur_sof   <= 1'b1;
      cur_port  <= head.port;
      cur_addr  <= head.frame.addr;
      cur_left  <= head.frame.words;
      cur_words <= head.frame.words;
      cur_last  <= head.frame.last;
      cur_stamp <= head.frame.stamp;
      cur_bad   <= head_bad;
    end else if (cur_done) begin
      cur_valid <= 1'b0;
      cur_sof   <= 1'b0;
      cur_left  <= '0;
    end else if (read_valid) begin
      cur_sof  <= 1'b0;
      cur_addr <= cur_addr + 1'b1;
      cur_left <= cur_left - 1'b1;
    end
  end

  // OVERFLOW
  // A port strobes at most once in 26 cycles and the staging drains within eight, so a strobe onto a
  // full staging register, a full queue or a slot count near the counter's range is a fault.
  logic overflow;

  assign overflow = (|(strobe & staged & ~drain)) || (drain_any && stored >= 10'd511) ||
                    ahead > 12'sd1536;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) overflow_event <= 1'b0;
    else        overflow_event <= overflow;
  end

`ifndef SYNTHESIS
  // The checks use the reset as a clocked disable, which lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !overflow)
    else $error("fronthaul calendar overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !read_valid || cur_valid)
    else $error("fronthaul slot without a frame at the read cursor");
  assert property (@(posedge clk) disable iff (!rst_n) ahead >= -12'sd1)
    else $error("fronthaul slot count below -1");

  // Both codes failing needs three flipped bits or more, and the word count may then be wrong.
  assert property (@(posedge clk) disable iff (!rst_n) !(head_take && entry_failed && copy_failed))
    else $error("fronthaul calendar entry and its copy both uncorrectable");

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !strobe[p] || (strobe_words[p] >= 6'd2 && strobe_words[p] <= 6'(MAX_WORDS)))
      else $error("port %0d fronthaul completion with %0d words", p, strobe_words[p]);
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
