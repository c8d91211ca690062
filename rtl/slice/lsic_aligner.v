// ---------------------------------------------------------------
// lsic_aligner.v  Two-instruction aligner with one-cycle pointer loop
// ---------------------------------------------------------------
module lsic_aligner (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         scan_en,
  input  wire         stream_start,
  input  wire [2:0]   start_ptr,
  input  wire [5:0]   stream_tag,
  input  wire [1:0]   stream_seq,
  input  wire         drop_stream,
  input  wire         head0_valid,
  input  wire [127:0] head0_data,
  input  wire [7:0]   head0_start,
  input  wire [7:0]   head0_known,
  input  wire         head0_fault,
  input  wire [39:4]  head0_va,
  input  wire         head1_valid,
  input  wire [127:0] head1_data,
  input  wire [7:0]   head1_start,
  input  wire [7:0]   head1_known,
  input  wire         head1_fault,
  input  wire [39:4]  head1_va,
  output wire         pop,
  input  wire         credit_ok,
  output reg          out_valid,
  output reg  [63:0]  out_raw0,
  output reg  [63:0]  out_raw1,
  output reg  [1:0]   out_fault,
  output reg  [5:0]   out_tag,
  output reg  [1:0]   out_seq,
  output reg          index_miss,
  output reg  [39:1]  index_miss_parcel_va,
  output reg  [39:1]  index_miss_restart_va,
  output reg          stream_ended,
  output reg          halted,
  output wire         checked,
  output wire [11:6]  checked_line
);

  // ---------------------------------------------------------------
  // Stream state
  // ---------------------------------------------------------------
  reg  [2:0] pointer;
  reg        running;

  wire       advance = running & head0_valid & head1_valid & credit_ok & ~stream_start & ~drop_stream;

  // ---------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------
  wire [255:0] window_data  = {head1_data, head0_data};
  wire [15:0]  window_start = {head1_start & head1_known, head0_start & head0_known};

  // ---------------------------------------------------------------
  // Pointer loop
  // ---------------------------------------------------------------
  reg  [15:0] candidates;
  reg  [15:0] first_start;
  reg  [15:0] second_start;
  reg         seen_one;
  reg         seen_two;
  integer     bit_index;

  always @(*) begin
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
      candidates[bit_index]   = window_start[bit_index] & (bit_index > pointer);
      first_start[bit_index]  = candidates[bit_index] & ~seen_one;
      second_start[bit_index] = candidates[bit_index] & seen_one & ~seen_two;
      seen_two                = seen_two | (candidates[bit_index] & seen_one);
      seen_one                = seen_one | candidates[bit_index];
    end
  end

  wire [2:0] pointer_next;
  wire       second_in_head1 = ~(|second_start[7:0]);

  assign pointer_next[0] = |(second_start & 16'b1010_1010_1010_1010);
  assign pointer_next[1] = |(second_start & 16'b1100_1100_1100_1100);
  assign pointer_next[2] = |(second_start & 16'b1111_0000_1111_0000);
  assign pop             = advance & second_in_head1;

  // ---------------------------------------------------------------
  // Raw instructions
  // ---------------------------------------------------------------
  // Slot 1 is taken at s1 from the search, so no length field sits on the
  // extraction path. An s1 above 11 never passes the checks with a good
  // slot 1, so the multiplexer stops there.
  wire [63:0] raw0 = window_data[{1'b0, pointer, 4'b0} +: 64];
  reg  [63:0] raw1;
  integer     parcel;

  always @(*) begin
    raw1 = 64'd0;
    for (parcel = 1; parcel < 12; parcel = parcel + 1) begin
      raw1 = raw1 | ({64{first_start[parcel]}} & window_data[parcel*16 +: 64]);
    end
  end

  // ---------------------------------------------------------------
  // Length checks
  // ---------------------------------------------------------------
  // Every pointer value is checked from the head registers and the pointer
  // only selects the result, to keep its fanout tree off this path. The
  // test s1 == e0 is done as a start bit at e0 and none between p and e0.
  wire [15:0] window_fault = {{8{head1_fault}}, {8{head0_fault}}};

  reg  [7:0]  candidate_ok;
  reg  [7:0]  candidate_fault0;
  reg  [7:0]  candidate_fault1;
  reg  [31:0] candidate_miss;
  reg  [3:0]  end0;
  reg  [3:0]  end1;
  reg         slot0_fault;
  reg         slot1_fault;
  reg         start_ok;
  reg         first_ok;
  reg         second_ok;
  reg         between0;
  reg         between1;
  integer     position;
  integer     index;

  always @(*) begin
    for (position = 0; position < 8; position = position + 1) begin
      end0     = position[3:0] + {2'b0, window_data[position*16 +: 2]} + 4'd1;
      end1     = end0 + {2'b0, window_data[{end0, 4'b0} +: 2]} + 4'd1;
      slot0_fault = head0_fault | (head1_fault & (end0 > 4'd8));
      slot1_fault = slot0_fault | (head1_fault & (end1 > 4'd8));
      between0 = 1'b0;
      between1 = 1'b0;
      for (index = 0; index < 16; index = index + 1) begin
        between0 = between0 | (window_start[index] & (index > position) & (index < end0));
        between1 = between1 | (window_start[index] & (index > end0) & (index < end1));
      end
      start_ok  = head0_fault | window_start[position];
      first_ok  = window_fault[end0] | (window_start[end0] & ~between0);
      second_ok = slot1_fault | (window_start[end1] & ~between1);
      candidate_ok[position]     = start_ok & first_ok & second_ok;
      candidate_fault0[position] = slot0_fault;
      candidate_fault1[position] = slot1_fault;
      if (!start_ok) begin
        candidate_miss[position*4 +: 4] = position[3:0];
      end else if (!first_ok) begin
        candidate_miss[position*4 +: 4] = end0;
      end else begin
        candidate_miss[position*4 +: 4] = end1;
      end
    end
  end

  wire       bundle_ok     = candidate_ok[pointer];
  wire       fault0        = candidate_fault0[pointer];
  wire       fault1        = candidate_fault1[pointer];
  wire [3:0] miss_position = candidate_miss[{pointer, 2'b0} +: 4];

  // ---------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------
  // Once the pointer sits on a known start, the rest of its line follows
  // the index entry's chain. A pointer off every known start is a miss
  // without the second chunk, so that a stream entering at the end of a
  // line never waits for the line after it.
  wire pointer_known = window_start[{1'b0, pointer}];
  wire start_missed  = running & head0_valid & ~head0_fault & ~pointer_known & credit_ok & ~stream_start & ~drop_stream;

  assign checked      = running & head0_valid & ~head0_fault & pointer_known;
  assign checked_line = head0_va[11:6];

  wire issue       = advance & bundle_ok;
  wire miss        = (advance & ~bundle_ok) | start_missed;
  wire fault_issue = issue & fault1;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      running      <= 1'b0;
      out_valid    <= 1'b0;
      index_miss   <= 1'b0;
      stream_ended <= 1'b0;
      halted       <= 1'b0;
    end else begin
      out_valid  <= issue;
      index_miss <= miss;
      if (stream_start) begin
        running      <= 1'b1;
        stream_ended <= 1'b0;
        halted       <= 1'b0;
      end else if (drop_stream) begin
        running <= 1'b0;
        halted  <= 1'b0;
      end else if (fault_issue) begin
        running      <= 1'b0;
        stream_ended <= 1'b1;
      end else if (miss) begin
        running <= 1'b0;
        halted  <= 1'b1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (stream_start) begin
      pointer <= start_ptr;
      out_tag <= stream_tag;
      out_seq <= stream_seq;
    end else if (advance) begin
      pointer <= pointer_next;
    end
  end

  // ---------------------------------------------------------------
  // Aligner register
  // ---------------------------------------------------------------
  wire bundle_clk;
  wire miss_clk;

  lsic_clock_gate u_bundle_gate (
    .clk       (clk_core),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (bundle_clk)
  );

  always @(posedge bundle_clk) begin
    out_raw0  <= fault0 ? 64'd0 : raw0;
    out_raw1  <= fault1 ? 64'd0 : raw1;
    out_fault <= {fault1, fault0};
  end

  lsic_clock_gate u_miss_gate (
    .clk       (clk_core),
    .enable    (miss),
    .scan_en   (scan_en),
    .gated_clk (miss_clk)
  );

  always @(posedge miss_clk) begin
    index_miss_parcel_va  <= {miss_position[3] ? head1_va : head0_va, miss_position[2:0]};
    index_miss_restart_va <= {head0_va, pointer};
  end

endmodule
