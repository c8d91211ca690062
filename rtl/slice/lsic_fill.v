// ---------------------------------------------------------------
// lsic_fill.v  Fill buffers, fill requests and translation miss
// ---------------------------------------------------------------
module lsic_fill #(
  parameter FILL_BUFFERS = 2
) (
  input  wire                    clk_core,
  input  wire                    rst_core_n,
  input  wire                    scan_en,
  input  wire                    invalidate,

  input  wire                    rsp_valid,
  input  wire [255:0]            rsp_data,
  input  wire [1:0]              rsp_buffer,
  input  wire                    rsp_kind,
  input  wire                    rsp_beat,
  input  wire                    rsp_err,

  input  wire                    req_ready,
  output reg                     fill_req_valid,
  output reg  [33:0]             fill_req_addr,
  output reg                     fill_req_kind,
  output reg  [1:0]              fill_req_buffer,

  input  wire                    miss_valid,
  input  wire [39:6]             miss_pa,
  input  wire [39:6]             miss_va,
  input  wire                    miss_demand,
  input  wire [4:0]              miss_offset,
  output wire                    miss_grant,
  output reg  [1:0]              miss_buffer,
  output wire [3:0]              buffer_open,
  output wire [3:0]              buffer_error,

  input  wire                    xlate_miss_valid,
  input  wire [23:0]             xlate_miss_vpn,
  output wire                    xlate_miss_grant,
  output wire                    xlate_pending,
  output reg                     xlate_error,

  output wire                    xlate_write_valid,
  output reg  [23:0]             xlate_write_vpn,
  output reg  [23:0]             xlate_write_ppn,
  output reg                     xlate_write_exec,
  input  wire                    xlate_write_grant,

  input  wire                    carry_confirmed,
  input  wire                    carry_pending,
  input  wire [11:6]             carry_set,
  input  wire                    stream_halted,
  input  wire                    stream_line_valid,
  input  wire [11:6]             stream_set,

  output wire [FILL_BUFFERS-1:0] install_ready,
  output wire [FILL_BUFFERS-1:0] buffer_marked,
  input  wire [1:0]              install_select,
  input  wire [1:0]              install_odd,
  input  wire                    install_close,
  output wire [255:0]            install_data,
  output reg  [63:0]             install_lengths,
  output wire [39:6]             install_pa,
  output wire [39:6]             install_va,
  output wire                    install_demand,
  output wire [4:0]              install_offset,
  output reg                     installed,
  output reg  [11:6]             installed_line,

  output reg                     evt_miss
);

  // ---------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------
  reg  [FILL_BUFFERS-1:0] open;
  reg  [FILL_BUFFERS-1:0] request_pending;
  reg  [FILL_BUFFERS-1:0] beat0_seen;
  reg  [FILL_BUFFERS-1:0] beat1_seen;
  reg  [FILL_BUFFERS-1:0] failed;
  reg  [FILL_BUFFERS-1:0] marked;
  reg  [FILL_BUFFERS-1:0] done_error;
  reg  [FILL_BUFFERS-1:0] deferred;
  reg                     match_any;
  reg                     free_any;
  wire [39:6]             line_pa     [0:FILL_BUFFERS-1];
  wire [39:6]             line_va     [0:FILL_BUFFERS-1];
  wire [FILL_BUFFERS-1:0] demand;
  wire [4:0]              offset      [0:FILL_BUFFERS-1];
  wire [511:0]            line_data   [0:FILL_BUFFERS-1];

  wire [FILL_BUFFERS-1:0] full = beat0_seen & beat1_seen;

  localparam SELECT_BITS = (FILL_BUFFERS > 2) ? 2 : 1;

  wire [SELECT_BITS-1:0] selected = install_select[SELECT_BITS-1:0];

  assign buffer_open   = {{(4-FILL_BUFFERS){1'b0}}, open};
  assign buffer_error  = {{(4-FILL_BUFFERS){1'b0}}, done_error};
  assign install_ready = open & full & ~failed & ~marked & ~deferred;
  assign buffer_marked = marked;

  // ---------------------------------------------------------------
  // Next-line fills ahead of their carry
  // ---------------------------------------------------------------
  // A next-line fill waits until the aligner has confirmed the offset
  // carried into its line, so that sequential code is never installed
  // from an empty or unchecked index entry. The wait covers the two lines
  // after the fetcher's line, and the fetcher's own line while an index
  // miss has halted the stream, since the restart can begin a line
  // earlier and carries into it again, or while this stream's carry into
  // it awaits its check. It ends when the stream ends, and whenever a
  // miss finds every buffer taken, so that a waiting buffer can never
  // hold up the line before it. Lines are compared by their set index
  // only, to keep the stream's and the carry's lines off the bank row: a
  // false match only makes an unrelated fill wait until the stream moves.
  wire [11:6]             stream_next  = stream_set + 6'd1;
  wire [11:6]             stream_after = stream_set + 6'd2;
  reg                     starved;
  integer                 d;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      deferred <= {FILL_BUFFERS{1'b0}};
      starved  <= 1'b0;
    end else begin
      starved <= miss_valid & ~match_any & ~free_any;
      for (d = 0; d < FILL_BUFFERS; d = d + 1) begin
        deferred[d] <= ~demand[d] & stream_line_valid & ~starved
                     & (((stream_next == line_va[d][11:6]) | (stream_after == line_va[d][11:6]))
                        & ~(carry_confirmed & (carry_set == line_va[d][11:6]))
                      | (stream_set == line_va[d][11:6])
                        & (stream_halted | carry_pending & (carry_set == line_va[d][11:6])));
      end
    end
  end

  // ---------------------------------------------------------------
  // Miss merge and allocation
  // ---------------------------------------------------------------
  reg  [FILL_BUFFERS-1:0] match;
  reg  [1:0]              match_index;
  reg  [1:0]              free_index;
  integer                 b;

  always @(*) begin
    match_any   = 1'b0;
    match_index = 2'd0;
    free_any    = 1'b0;
    free_index  = 2'd0;
    for (b = FILL_BUFFERS - 1; b >= 0; b = b - 1) begin
      match[b] = open[b] & ~marked[b] & (line_pa[b] == miss_pa);
      if (match[b]) begin
        match_any   = 1'b1;
        match_index = b[1:0];
      end
      if (!open[b]) begin
        free_any   = 1'b1;
        free_index = b[1:0];
      end
    end
    miss_buffer = match_any ? match_index : free_index;
  end

  wire allocate = miss_valid & ~match_any & free_any;

  assign miss_grant = miss_valid & (match_any | free_any);

  // ---------------------------------------------------------------
  // Response decode
  // ---------------------------------------------------------------
  wire line_beat  = rsp_valid & ~rsp_kind;
  wire xlate_beat = rsp_valid & rsp_kind;

  // ---------------------------------------------------------------
  // Fill request port
  // ---------------------------------------------------------------
  reg                     line_request_any;
  reg  [1:0]              line_request_index;

  localparam [1:0] XLATE_IDLE    = 2'd0;
  localparam [1:0] XLATE_REQUEST = 2'd1;
  localparam [1:0] XLATE_WAIT    = 2'd2;
  localparam [1:0] XLATE_WRITE   = 2'd3;

  reg  [1:0]  xlate_state;
  reg         xlate_marked;

  always @(*) begin
    line_request_any   = 1'b0;
    line_request_index = 2'd0;
    for (b = FILL_BUFFERS - 1; b >= 0; b = b - 1) begin
      if (request_pending[b]) begin
        line_request_any   = 1'b1;
        line_request_index = b[1:0];
      end
    end
  end

  wire port_free     = ~fill_req_valid | req_ready;
  wire send_xlate    = port_free & (xlate_state == XLATE_REQUEST);
  wire send_line     = port_free & ~send_xlate & line_request_any;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      fill_req_valid  <= 1'b0;
      fill_req_addr   <= 34'd0;
      fill_req_kind   <= 1'b0;
      fill_req_buffer <= 2'd0;
    end else begin
      if (send_xlate) begin
        fill_req_valid  <= 1'b1;
        fill_req_addr   <= {10'd0, xlate_write_vpn};
        fill_req_kind   <= 1'b1;
        fill_req_buffer <= 2'd0;
      end else if (send_line) begin
        fill_req_valid  <= 1'b1;
        fill_req_addr   <= line_pa[line_request_index[SELECT_BITS-1:0]];
        fill_req_kind   <= 1'b0;
        fill_req_buffer <= line_request_index;
      end else if (port_free) begin
        fill_req_valid  <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Buffer control
  // ---------------------------------------------------------------
  genvar g;
  generate
    for (g = 0; g < FILL_BUFFERS; g = g + 1) begin : g_buffer
      wire allocate_this = allocate & (free_index == g);
      wire beat_this     = line_beat & open[g] & (rsp_buffer == g);
      wire close_install = install_close & (install_select == g);
      wire close_dropped = open[g] & full[g] & (failed[g] | marked[g]);

      always @(posedge clk_core) begin
        if (!rst_core_n) begin
          open[g]            <= 1'b0;
          request_pending[g] <= 1'b0;
          beat0_seen[g]      <= 1'b0;
          beat1_seen[g]      <= 1'b0;
          failed[g]          <= 1'b0;
          marked[g]          <= 1'b0;
          done_error[g]      <= 1'b0;
        end else if (allocate_this) begin
          open[g]            <= 1'b1;
          request_pending[g] <= 1'b1;
          beat0_seen[g]      <= 1'b0;
          beat1_seen[g]      <= 1'b0;
          failed[g]          <= 1'b0;
          marked[g]          <= 1'b0;
          done_error[g]      <= 1'b0;
        end else begin
          if (send_line & (line_request_index == g))
            request_pending[g] <= 1'b0;
          if (beat_this & ~rsp_beat)
            beat0_seen[g] <= 1'b1;
          if (beat_this & rsp_beat)
            beat1_seen[g] <= 1'b1;
          if (beat_this & rsp_err)
            failed[g] <= 1'b1;
          if (invalidate & open[g])
            marked[g] <= 1'b1;
          if (close_install | close_dropped) begin
            open[g]       <= 1'b0;
            done_error[g] <= failed[g];
          end
        end
      end

      // Line addresses and entry offset
      reg  [39:6] buffer_pa;
      reg  [39:6] buffer_va;
      reg         buffer_demand;
      reg  [4:0]  buffer_offset;
      wire        descriptor_clk;

      lsic_clock_gate u_descriptor_gate (
        .clk       (clk_core),
        .enable    (allocate_this),
        .scan_en   (scan_en),
        .gated_clk (descriptor_clk)
      );

      always @(posedge descriptor_clk) begin
        buffer_pa     <= miss_pa;
        buffer_va     <= miss_va;
        buffer_demand <= miss_demand;
        buffer_offset <= miss_offset;
      end

      assign line_pa[g] = buffer_pa;
      assign line_va[g] = buffer_va;
      assign demand[g]  = buffer_demand;
      assign offset[g]  = buffer_offset;

      // Line data, one gated half per beat
      reg  [255:0] half0;
      reg  [255:0] half1;
      wire         half0_clk;
      wire         half1_clk;

      lsic_clock_gate u_half0_gate (
        .clk       (clk_core),
        .enable    (beat_this & ~rsp_beat),
        .scan_en   (scan_en),
        .gated_clk (half0_clk)
      );

      lsic_clock_gate u_half1_gate (
        .clk       (clk_core),
        .enable    (beat_this & rsp_beat),
        .scan_en   (scan_en),
        .gated_clk (half1_clk)
      );

      always @(posedge half0_clk) begin
        half0 <= rsp_data;
      end

      always @(posedge half1_clk) begin
        half1 <= rsp_data;
      end

      assign line_data[g] = {half1, half0};
    end
  endgenerate

  // Install buses
  // Banks 0 and 1 share the low bus and banks 2 and 3 the high one, so
  // that only 128 write bits run to each bank pair.
  wire [511:0] install_line = line_data[selected];
  integer      k;

  assign install_data[127:0]   = install_odd[0] ? install_line[255:128] : install_line[127:0];
  assign install_data[255:128] = install_odd[1] ? install_line[511:384] : install_line[383:256];

  always @(*) begin
    for (k = 0; k < 32; k = k + 1) begin
      install_lengths[2*k +: 2] = install_line[16*k +: 2];
    end
  end

  assign install_pa     = line_pa[selected];
  assign install_va     = line_va[selected];
  assign install_demand = demand[selected];
  assign install_offset = offset[selected];

  always @(posedge clk_core) begin
    if (!rst_core_n)
      installed <= 1'b0;
    else
      installed <= install_close;
  end

  always @(posedge clk_core) begin
    if (install_close)
      installed_line <= install_pa[11:6];
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      evt_miss <= 1'b0;
    end else begin
      evt_miss <= allocate;
    end
  end

  // ---------------------------------------------------------------
  // Translation miss
  // ---------------------------------------------------------------
  wire xlate_merge = (xlate_state != XLATE_IDLE) & ~xlate_marked & (xlate_write_vpn == xlate_miss_vpn);

  assign xlate_miss_grant  = xlate_miss_valid & ((xlate_state == XLATE_IDLE) | xlate_merge);
  assign xlate_pending     = xlate_state != XLATE_IDLE;
  assign xlate_write_valid = xlate_state == XLATE_WRITE;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      xlate_state      <= XLATE_IDLE;
      xlate_marked     <= 1'b0;
      xlate_error      <= 1'b0;
      xlate_write_vpn  <= 24'd0;
      xlate_write_ppn  <= 24'd0;
      xlate_write_exec <= 1'b0;
    end else begin
      case (xlate_state)
        XLATE_IDLE: begin
          if (xlate_miss_valid) begin
            xlate_state     <= XLATE_REQUEST;
            xlate_marked    <= 1'b0;
            xlate_write_vpn <= xlate_miss_vpn;
          end
        end
        XLATE_REQUEST: begin
          if (send_xlate)
            xlate_state <= XLATE_WAIT;
          if (invalidate)
            xlate_marked <= 1'b1;
        end
        XLATE_WAIT: begin
          if (invalidate)
            xlate_marked <= 1'b1;
          if (xlate_beat) begin
            xlate_write_ppn  <= rsp_data[23:0];
            xlate_write_exec <= rsp_data[24];
            xlate_error      <= rsp_err & ~xlate_marked & ~invalidate;
            if (rsp_err | xlate_marked | invalidate)
              xlate_state <= XLATE_IDLE;
            else
              xlate_state <= XLATE_WRITE;
          end
        end
        default: begin
          if (invalidate | xlate_write_grant)
            xlate_state <= XLATE_IDLE;
        end
      endcase
    end
  end

endmodule
