// ---------------------------------------------------------------
// lsic_fetcher.v  Chunk fetcher with two line slots
// ---------------------------------------------------------------
module lsic_fetcher (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         scan_en,
  input  wire         invalidate,

  input  wire         start_valid,
  input  wire [39:1]  start_va,
  input  wire         start_enabled,
  output reg          stream_begin,
  output reg  [2:0]   stream_pointer,
  input  wire         aligner_halted,
  input  wire         aligner_ended,
  input  wire         aligner_checked,
  input  wire [11:6]  aligner_checked_line,

  output reg          lookup_valid,
  output reg          lookup_slot,
  output reg  [39:6]  lookup_line,
  input  wire         lookup_grant,
  input  wire         result_valid,
  input  wire [1:0]   result_dest,
  input  wire         result_xlate_hit,
  input  wire         result_exec,
  input  wire [23:0]  result_ppn,
  input  wire         result_line_hit,
  input  wire [1:0]   result_way,

  output wire         miss_valid,
  output wire [39:6]  miss_pa,
  output wire [39:6]  miss_va,
  output wire         miss_demand,
  output wire [4:0]   miss_offset,
  input  wire         miss_grant,
  input  wire [1:0]   miss_buffer,
  input  wire [3:0]   buffer_open,
  input  wire [3:0]   buffer_error,
  output wire         xlate_miss_valid,
  output wire [23:0]  xlate_miss_vpn,
  input  wire         xlate_miss_grant,
  input  wire         xlate_pending,
  input  wire         xlate_error,
  input  wire [4:0]   xlate_vpn,
  input  wire         installed,
  input  wire [11:6]  installed_line,

  output wire [3:0]   read_bank,
  output wire [7:0]   read_address,
  output wire         index_read,
  input  wire [255:0] pair_read_data,
  input  wire [63:0]  index_read_data,

  input  wire [2:0]   free_count,
  output wire         push_valid,
  output wire [127:0] push_data,
  output wire [7:0]   push_start,
  output wire [7:0]   push_known,
  output wire         push_fault,
  output wire [39:4]  push_va,

  output reg          carry_valid,
  output reg          carry_confirmed,
  output wire         carry_pending,
  output reg  [39:6]  carry_line,
  output reg  [4:0]   carry_offset,
  output wire [1:0]   slot_hit,
  output wire [7:0]   slot0_location,
  output wire [7:0]   slot1_location,
  output wire         stream_halted,
  output wire         stream_line_valid,
  output wire [11:6]  stream_set
);

  localparam [2:0] SLOT_EMPTY      = 3'd0;
  localparam [2:0] SLOT_PENDING    = 3'd1;
  localparam [2:0] SLOT_HIT        = 3'd2;
  localparam [2:0] SLOT_FAULT      = 3'd3;
  localparam [2:0] SLOT_MISS       = 3'd4;
  localparam [2:0] SLOT_WAIT_FILL  = 3'd5;
  localparam [2:0] SLOT_XLATE_MISS = 3'd6;
  localparam [2:0] SLOT_WAIT_XLATE = 3'd7;

  localparam [1:0] INDEX_NONE      = 2'd0;
  localparam [1:0] INDEX_REQUESTED = 2'd1;
  localparam [1:0] INDEX_LOADED    = 2'd2;

  localparam [2:0] QUEUE_DEPTH     = 3'd6;

  // ---------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------
  reg  [2:0]  slot_state        [0:1];
  reg  [39:6] slot_line         [0:1];
  reg  [1:0]  slot_way          [0:1];
  reg  [23:0] slot_ppn          [0:1];
  reg  [1:0]  slot_buffer       [0:1];
  reg  [1:0]  slot_index_state  [0:1];
  reg         slot_entry_valid  [0:1];
  reg  [4:0]  slot_entry_offset [0:1];

  reg         cur_slot;
  reg  [1:0]  position;
  reg         stream_active;
  reg         stopped;
  reg         ended;
  reg  [1:0]  start_quiet;

  wire [2:0]  cur_state = slot_state[cur_slot];
  wire [39:6] line0     = slot_line[0];
  wire [39:6] line1     = slot_line[1];

  assign slot_hit[0]    = slot_state[0] == SLOT_HIT;
  assign slot_hit[1]    = slot_state[1] == SLOT_HIT;
  assign slot0_location = {slot_way[0], line0[11:6]};
  assign slot1_location = {slot_way[1], line1[11:6]};

  assign stream_halted     = stopped;
  assign stream_line_valid = stream_active & ~ended;
  assign stream_set        = cur_slot ? line1[11:6] : line0[11:6];

  // ---------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------
  reg         plan_valid;
  reg         plan_slot;
  reg  [1:0]  plan_chunk;
  reg         plan_fault;
  reg         plan_index;

  reg         read_valid;
  reg         read_slot;
  reg  [1:0]  read_chunk;
  reg         read_fault;
  reg         read_index_macro;
  reg  [7:0]  read_start;
  reg  [7:0]  read_known;
  reg  [39:4] read_va;

  // A read planned ahead of its lookup result still goes out as a fault
  // chunk when the line turns out to fault, to keep the fixed latency.
  wire [2:0]  plan_state     = slot_state[plan_slot];
  wire [39:6] plan_line      = plan_slot ? line1 : line0;
  wire        read_fault_now = plan_state == SLOT_FAULT;
  wire        read_ok        = plan_valid & ~start_valid & (((plan_state == SLOT_HIT) & ~plan_fault) | read_fault_now);
  wire        squash         = plan_valid & ~start_valid & ~read_ok;
  wire        recycle        = read_ok & ~read_fault_now & (plan_chunk == 2'd3);

  assign read_bank    = (plan_valid & ~plan_fault) ? (4'b0001 << plan_chunk) : 4'b0000;
  assign read_address = {slot_way[plan_slot], plan_line[11:6]};
  assign index_read   = plan_valid & ~plan_fault & plan_index;

  // The first chunk after an index read finds its masks on the macro
  // output, one cycle before they reach the slot register.
  wire [127:0] slot_index;
  wire         index_bypass = read_valid & read_index_macro & (read_slot == plan_slot);
  wire [63:0]  index_source = index_bypass ? index_read_data : slot_index[{plan_slot, 6'd0} +: 64];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_ok;
    end
  end

  always @(posedge clk_core) begin
    read_slot        <= plan_slot;
    read_chunk       <= plan_chunk;
    read_fault       <= read_fault_now;
    read_index_macro <= plan_index;
    read_start       <= index_source[{1'b0, plan_chunk, 3'b000} +: 8];
    read_known       <= index_source[{1'b1, plan_chunk, 3'b000} +: 8];
    read_va          <= {plan_line, plan_chunk};
  end

  // ---------------------------------------------------------------
  // Push stage
  // ---------------------------------------------------------------
  wire [7:0] macro_start = index_read_data[{1'b0, read_chunk, 3'b000} +: 8];
  wire [7:0] macro_known = index_read_data[{1'b1, read_chunk, 3'b000} +: 8];

  assign push_valid = read_valid;
  assign push_fault = read_fault;
  assign push_data  = read_fault ? 128'd0 : pair_read_data[{read_chunk[1], 7'd0} +: 128];
  assign push_va    = read_va;

  // Every parcel of a fault chunk counts as a known start, so the aligner
  // finds an instruction boundary at the chunk edge and never reports an
  // index miss there.
  assign push_start = read_fault ? 8'hFF : (read_index_macro ? macro_start : read_start);
  assign push_known = read_fault ? 8'hFF : (read_index_macro ? macro_known : read_known);

  wire capture = read_valid & ~read_fault & read_index_macro & (read_chunk != 2'd3);

  // ---------------------------------------------------------------
  // Carry to the next line
  // ---------------------------------------------------------------
  reg  [2:0] last_start;
  reg        last_found;
  integer    i;

  always @(*) begin
    last_start = 3'd0;
    last_found = 1'b0;
    for (i = 0; i < 8; i = i + 1) begin
      if (push_start[i] & push_known[i]) begin
        last_start = i[2:0];
        last_found = 1'b1;
      end
    end
  end

  wire [1:0] last_length = push_data[{last_start, 4'b0000} +: 2];
  wire [3:0] last_end    = {1'b0, last_start} + {2'b00, last_length} + 4'd1;
  wire       carry_load  = read_valid & ~read_fault & (read_chunk == 2'd3) & last_found & last_end[3];

  // ---------------------------------------------------------------
  // Planner
  // ---------------------------------------------------------------
  wire       aligner_trusted = (start_quiet == 2'd0) & ~stream_begin;
  wire       halt_now        = aligner_trusted & (aligner_halted | aligner_ended);
  wire [2:0] queue_free      = stream_begin ? QUEUE_DEPTH : free_count;
  wire [2:0] queue_pending   = {2'b00, plan_valid} + {2'b00, read_valid};
  wire       queue_room      = queue_free > queue_pending;
  wire       cur_requested   = lookup_valid & (lookup_slot == cur_slot);
  wire       planning        = stream_active & ~stopped & ~halt_now & ~start_valid & ~squash & queue_room;
  wire       plan_read       = planning & ((cur_state == SLOT_HIT) | ((cur_state == SLOT_PENDING) & ~cur_requested));
  wire       plan_fault_now  = planning & (cur_state == SLOT_FAULT);
  wire       plan_index_now  = plan_read & (slot_index_state[cur_slot] == INDEX_NONE);

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= plan_read | plan_fault_now;
    end
  end

  always @(posedge clk_core) begin
    plan_slot  <= cur_slot;
    plan_chunk <= position;
    plan_fault <= plan_fault_now;
    plan_index <= plan_index_now;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      cur_slot <= 1'b0;
      position <= 2'd0;
    end else if (start_valid) begin
      cur_slot <= 1'b0;
      position <= start_va[5:4];
    end else if (squash) begin
      cur_slot <= plan_slot;
      position <= plan_chunk;
    end else if (plan_read) begin
      position <= position + 2'd1;
      if (position == 2'd3)
        cur_slot <= ~cur_slot;
    end
  end

  // ---------------------------------------------------------------
  // Stream control
  // ---------------------------------------------------------------
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      stream_active  <= 1'b0;
      stopped        <= 1'b0;
      ended          <= 1'b0;
      stream_begin   <= 1'b0;
      start_quiet    <= 2'd0;
      stream_pointer <= 3'd0;
    end else begin
      stream_begin <= start_valid;
      if (start_valid) begin
        stream_active  <= 1'b1;
        stopped        <= 1'b0;
        ended          <= 1'b0;
        start_quiet    <= 2'd3;
        stream_pointer <= start_va[3:1];
      end else begin
        if (halt_now)
          stopped <= 1'b1;
        if (aligner_trusted & aligner_ended)
          ended <= 1'b1;
        if (start_quiet != 2'd0)
          start_quiet <= start_quiet - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Carry register
  // ---------------------------------------------------------------
  // The carry comes from a mask that the aligner has not yet checked. It
  // is confirmed once the aligner's pointer sits on a known start of its
  // line. An index miss withdraws it, confirmed or not, because the
  // repair may rewrite the line it came from and the restart reads that
  // line again. A carry of this stream that awaits its check also holds
  // the fill of the fetcher's own line.
  // The check compares the set index bits only, to keep wires off the
  // bank row. A false match can end a fill's wait early, which costs at
  // most an index miss.
  wire [11:6] carry_source = carry_line[11:6] - 6'd1;
  wire        carry_take   = carry_load & ~stopped & ~halt_now;
  wire        carry_drop   = aligner_trusted & aligner_halted;
  wire        carry_check  = aligner_trusted & aligner_checked & (aligner_checked_line == carry_source);
  reg         carry_own;

  assign carry_pending = carry_valid & ~carry_confirmed & carry_own;

  always @(posedge clk_core) begin
    if (!rst_core_n || invalidate) begin
      carry_valid     <= 1'b0;
      carry_confirmed <= 1'b0;
      carry_own       <= 1'b0;
      carry_line      <= 34'd0;
      carry_offset    <= 5'd0;
    end else if (carry_take) begin
      carry_valid     <= 1'b1;
      carry_confirmed <= 1'b0;
      carry_own       <= 1'b1;
      carry_line      <= read_slot ? line0 : line1;
      carry_offset    <= {2'b00, last_end[2:0]};
    end else if (carry_drop) begin
      carry_valid     <= 1'b0;
      carry_confirmed <= 1'b0;
    end else begin
      if (carry_valid & carry_check)
        carry_confirmed <= 1'b1;
      if (start_valid)
        carry_own <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Lookup requests
  // ---------------------------------------------------------------
  wire       nxt_slot      = ~cur_slot;
  wire       lookahead_due = (cur_state == SLOT_HIT) & position[1];
  wire       cur_needs     = slot_state[cur_slot] == SLOT_EMPTY;
  wire       nxt_needs     = (slot_state[nxt_slot] == SLOT_EMPTY) & lookahead_due;
  wire       lookup_free   = ~lookup_valid | lookup_grant;
  wire       lookup_load   = stream_active & ~stopped & ~start_valid & lookup_free & (cur_needs | nxt_needs);
  wire       lookup_target = cur_needs ? cur_slot : nxt_slot;
  wire [39:6] start_next   = start_va[39:6] + 34'd1;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      lookup_valid <= 1'b0;
      lookup_slot  <= 1'b0;
      lookup_line  <= 34'd0;
    end else if (start_valid) begin
      lookup_valid <= start_enabled;
      lookup_slot  <= 1'b1;
      lookup_line  <= start_next;
    end else if (lookup_load) begin
      lookup_valid <= 1'b1;
      lookup_slot  <= lookup_target;
      lookup_line  <= lookup_target ? line1 : line0;
    end else if (lookup_grant) begin
      lookup_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Miss requests
  // ---------------------------------------------------------------
  wire miss_cur   = slot_state[cur_slot] == SLOT_MISS;
  wire miss_nxt   = slot_state[nxt_slot] == SLOT_MISS;
  wire miss_slot  = miss_cur ? cur_slot : nxt_slot;
  wire xlate_cur  = slot_state[cur_slot] == SLOT_XLATE_MISS;
  wire xlate_nxt  = slot_state[nxt_slot] == SLOT_XLATE_MISS;
  wire xlate_slot = xlate_cur ? cur_slot : nxt_slot;

  // A miss held while every buffer or the translation slot was busy may
  // predate the install that has just ended. In the cycle after an
  // install, a held miss of the installed line or page is not presented
  // and looks its line up again, or it would be filled a second time.
  // Only the set index bits are compared, because a false match costs no
  // more than a repeated lookup, and these wires cross the bank row.
  reg  xlate_before;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      xlate_before <= 1'b0;
    else
      xlate_before <= xlate_pending;
  end

  wire       xlate_closed = xlate_before & ~xlate_pending;
  wire [1:0] stale;

  assign stale[0] = (slot_state[0] == SLOT_MISS) & installed & (installed_line == line0[11:6])
                  | (slot_state[0] == SLOT_XLATE_MISS) & xlate_closed & (xlate_vpn == line0[20:16]);
  assign stale[1] = (slot_state[1] == SLOT_MISS) & installed & (installed_line == line1[11:6])
                  | (slot_state[1] == SLOT_XLATE_MISS) & xlate_closed & (xlate_vpn == line1[20:16]);

  assign miss_valid       = ~start_valid & (miss_cur | miss_nxt) & ~stale[miss_slot];
  wire [39:6]  miss_line  = miss_slot ? line1 : line0;
  wire [39:16] xlate_page = xlate_slot ? line1[39:16] : line0[39:16];

  assign miss_pa          = {slot_ppn[miss_slot], miss_line[15:6]};
  assign miss_va          = miss_line;
  assign miss_demand      = slot_entry_valid[miss_slot];
  assign miss_offset      = slot_entry_offset[miss_slot];
  assign xlate_miss_valid = ~start_valid & (xlate_cur | xlate_nxt) & ~stale[xlate_slot];
  assign xlate_miss_vpn   = xlate_page;

  // ---------------------------------------------------------------
  // Slot update
  // ---------------------------------------------------------------
  wire [39:6] recycle_line = (plan_slot ? line0 : line1) + 34'd1;
  integer     s;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (s = 0; s < 2; s = s + 1) begin
        slot_state[s]        <= SLOT_EMPTY;
        slot_line[s]         <= 34'd0;
        slot_way[s]          <= 2'd0;
        slot_ppn[s]          <= 24'd0;
        slot_buffer[s]       <= 2'd0;
        slot_index_state[s]  <= INDEX_NONE;
        slot_entry_valid[s]  <= 1'b0;
        slot_entry_offset[s] <= 5'd0;
      end
    end else if (start_valid) begin
      slot_state[0]        <= start_enabled ? SLOT_PENDING : SLOT_FAULT;
      slot_state[1]        <= start_enabled ? SLOT_PENDING : SLOT_FAULT;
      slot_line[0]         <= start_va[39:6];
      slot_line[1]         <= start_next;
      slot_index_state[0]  <= INDEX_NONE;
      slot_index_state[1]  <= INDEX_NONE;
      slot_entry_valid[0]  <= 1'b1;
      slot_entry_valid[1]  <= 1'b0;
      slot_entry_offset[0] <= start_va[5:1];
    end else begin
      for (s = 0; s < 2; s = s + 1) begin
        // lookup result
        if (result_valid && result_dest == s[1:0] && slot_state[s] == SLOT_PENDING) begin
          slot_way[s] <= result_way;
          slot_ppn[s] <= result_ppn;
          if (!result_xlate_hit)
            slot_state[s] <= SLOT_XLATE_MISS;
          else if (!result_exec)
            slot_state[s] <= SLOT_FAULT;
          else if (result_line_hit)
            slot_state[s] <= SLOT_HIT;
          else
            slot_state[s] <= SLOT_MISS;
        end

        // misses
        if (slot_state[s] == SLOT_MISS && miss_grant && miss_slot == s[0]) begin
          slot_state[s]  <= SLOT_WAIT_FILL;
          slot_buffer[s] <= miss_buffer;
        end
        if (slot_state[s] == SLOT_XLATE_MISS && xlate_miss_grant && xlate_slot == s[0])
          slot_state[s] <= SLOT_WAIT_XLATE;
        if (slot_state[s] == SLOT_WAIT_FILL && !buffer_open[slot_buffer[s]])
          slot_state[s] <= buffer_error[slot_buffer[s]] ? SLOT_FAULT : SLOT_EMPTY;
        if (slot_state[s] == SLOT_WAIT_XLATE && !xlate_pending)
          slot_state[s] <= xlate_error ? SLOT_FAULT : SLOT_EMPTY;
        if (stale[s])
          slot_state[s] <= SLOT_EMPTY;

        // lookup issue
        if (lookup_load && lookup_target == s[0])
          slot_state[s] <= SLOT_PENDING;

        // index entry
        if (plan_index_now && cur_slot == s[0])
          slot_index_state[s] <= INDEX_REQUESTED;
        if (squash && plan_index && plan_slot == s[0])
          slot_index_state[s] <= INDEX_NONE;
        if (capture && read_slot == s[0])
          slot_index_state[s] <= INDEX_LOADED;

        // line done, the slot moves two lines on
        if (recycle && plan_slot == s[0]) begin
          slot_state[s]       <= SLOT_EMPTY;
          slot_line[s]        <= recycle_line;
          slot_index_state[s] <= INDEX_NONE;
          slot_entry_valid[s] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Index entries of the two lines
  // ---------------------------------------------------------------
  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : g_slot_index
      reg  [63:0] entry;
      wire        entry_clk;

      lsic_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (capture & (read_slot == g[0])),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= index_read_data;
      end

      assign slot_index[64*g +: 64] = entry;
    end
  endgenerate

endmodule
