// ---------------------------------------------------------------
// lsic_slice.v  Instruction cache slice for one shader core
// ---------------------------------------------------------------
module lsic_slice #(
  parameter FILL_BUFFERS = 3
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out,

  input  wire         core_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [39:0]  core_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [5:0]   core_req_tag,
  input  wire [1:0]   core_req_seq,
  output reg          core_req_credit,
  output wire         core_rsp_valid,
  output wire [127:0] core_rsp_bundle,
  output wire [5:0]   core_rsp_tag,
  output wire [1:0]   core_rsp_seq,
  output wire [1:0]   core_rsp_fault,
  input  wire         core_rsp_credit,

  output wire         fill_req_valid,
  input  wire         fill_req_ready,
  output wire [33:0]  fill_req_addr,
  output wire         fill_req_kind,
  output wire [1:0]   fill_req_buffer,
  input  wire         fill_rsp_valid,
  input  wire [255:0] fill_rsp_data,
  input  wire [1:0]   fill_rsp_buffer,
  input  wire         fill_rsp_kind,
  input  wire         fill_rsp_beat,
  input  wire         fill_rsp_err,

  input  wire         cfg_enable,
  input  wire         cfg_invalidate,

  output wire         evt_hit,
  output wire         evt_miss,
  output wire         evt_index_miss,
  output wire         evt_bundle
);

  // Tie scan_out low and leave scan_in open, because the flow stitches
  // the chains. Byte address bit 0 is dropped since requests are parcel
  // aligned, and test_mode is unused as every clock gate takes scan_en.
  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------
  reg          request_valid;
  reg  [39:1]  request_addr;
  reg  [5:0]   request_tag;
  reg  [1:0]   request_seq;
  reg          response_valid;
  reg  [255:0] response_data;
  reg  [1:0]   response_buffer;
  reg          response_kind;
  reg          response_beat;
  reg          response_err;
  reg          enable;
  reg          invalidate;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_valid  <= 1'b0;
      response_valid <= 1'b0;
      enable         <= 1'b0;
      invalidate     <= 1'b0;
    end else begin
      request_valid  <= core_req_valid;
      response_valid <= fill_rsp_valid;
      enable         <= cfg_enable;
      invalidate     <= cfg_invalidate;
    end
  end

  always @(posedge clk_core) begin
    request_addr    <= core_req_addr[39:1];
    request_tag     <= core_req_tag;
    request_seq     <= core_req_seq;
    response_data   <= fill_rsp_data;
    response_buffer <= fill_rsp_buffer;
    response_kind   <= fill_rsp_kind;
    response_beat   <= fill_rsp_beat;
    response_err    <= fill_rsp_err;
  end

  // ---------------------------------------------------------------
  // Stream start
  // ---------------------------------------------------------------
  wire        restart_valid;
  wire [39:1] restart_va;

  // A core request overrides an index-miss restart in the same cycle.
  wire        start_valid   = request_valid | restart_valid;
  wire [39:1] start_va      = request_valid ? request_addr : restart_va;
  wire        start_enabled = ~request_valid | enable;

  reg         begin_core;
  reg         out_of_reset;
  reg  [5:0]  stream_tag;
  reg  [1:0]  stream_seq;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      begin_core      <= 1'b0;
      out_of_reset    <= 1'b0;
      core_req_credit <= 1'b0;
      stream_tag      <= 6'd0;
      stream_seq      <= 2'd0;
    end else begin
      begin_core      <= request_valid;
      out_of_reset    <= 1'b1;
      core_req_credit <= ~out_of_reset | begin_core;
      if (request_valid) begin
        stream_tag <= request_tag;
        stream_seq <= request_seq;
      end
    end
  end

  // ---------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------
  wire         lookup_valid;
  wire         lookup_slot;
  wire [39:6]  lookup_line;
  wire         lookup_grant;
  wire         repair_lookup;
  wire [39:6]  repair_line;
  wire         repair_grant;
  wire         result_valid;
  wire [1:0]   result_dest;
  wire         result_xlate_hit;
  wire         result_exec;
  wire [23:0]  result_ppn;
  wire         result_line_hit;
  wire [1:0]   result_way;
  wire         xlate_write_valid;
  wire [23:0]  xlate_write_vpn;
  wire [23:0]  xlate_write_ppn;
  wire         xlate_write_exec;
  wire         xlate_write_grant;
  wire         victim_request;
  wire [5:0]   victim_set;
  wire [3:0]   victim_exclude;
  wire         victim_grant;
  wire [1:0]   victim_way;
  wire         tag_write_request;
  wire [5:0]   tag_write_set;
  wire [1:0]   tag_write_way;
  wire [27:0]  tag_write_tag;
  wire         tag_write_grant;

  wire [1:0]   xlate_chip_enable;
  wire [1:0]   xlate_write_enable;
  wire [4:0]   xlate_address;
  wire [45:0]  xlate_write_data;
  wire [91:0]  xlate_read_data;
  wire [3:0]   tag_chip_enable;
  wire [3:0]   tag_write_enable;
  wire [5:0]   tag_address;
  wire [27:0]  tag_write_data;
  wire [111:0] tag_read_data;

  lsic_lookup u_lookup (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .invalidate         (invalidate),
    .start_valid        (start_valid & start_enabled),
    .start_line         (start_va[39:6]),
    .fetch_valid        (lookup_valid),
    .fetch_slot         (lookup_slot),
    .fetch_line         (lookup_line),
    .fetch_grant        (lookup_grant),
    .repair_valid       (repair_lookup),
    .repair_line        (repair_line),
    .repair_grant       (repair_grant),
    .result_valid       (result_valid),
    .result_dest        (result_dest),
    .result_xlate_hit   (result_xlate_hit),
    .result_exec        (result_exec),
    .result_ppn         (result_ppn),
    .result_line_hit    (result_line_hit),
    .result_way         (result_way),
    .xlate_write_valid  (xlate_write_valid),
    .xlate_write_vpn    (xlate_write_vpn),
    .xlate_write_ppn    (xlate_write_ppn),
    .xlate_write_exec   (xlate_write_exec),
    .xlate_write_grant  (xlate_write_grant),
    .victim_request     (victim_request),
    .victim_set         (victim_set),
    .victim_exclude     (victim_exclude),
    .victim_grant       (victim_grant),
    .victim_way         (victim_way),
    .tag_write_request  (tag_write_request),
    .tag_write_set      (tag_write_set),
    .tag_write_way      (tag_write_way),
    .tag_write_tag      (tag_write_tag),
    .tag_write_grant    (tag_write_grant),
    .evt_hit            (evt_hit),
    .xlate_chip_enable  (xlate_chip_enable),
    .xlate_write_enable (xlate_write_enable),
    .xlate_address      (xlate_address),
    .xlate_write_data   (xlate_write_data),
    .xlate_read_data    (xlate_read_data),
    .tag_chip_enable    (tag_chip_enable),
    .tag_write_enable   (tag_write_enable),
    .tag_address        (tag_address),
    .tag_write_data     (tag_write_data),
    .tag_read_data      (tag_read_data)
  );

  // ---------------------------------------------------------------
  // Translation and tag macros
  // ---------------------------------------------------------------
  lsic_ram_translation u_xlate_way0 (
    .clk          (clk_core),
    .chip_enable  (xlate_chip_enable[0]),
    .write_enable (xlate_write_enable[0]),
    .address      (xlate_address),
    .write_data   (xlate_write_data),
    .read_data    (xlate_read_data[45:0])
  );

  lsic_ram_translation u_xlate_way1 (
    .clk          (clk_core),
    .chip_enable  (xlate_chip_enable[1]),
    .write_enable (xlate_write_enable[1]),
    .address      (xlate_address),
    .write_data   (xlate_write_data),
    .read_data    (xlate_read_data[91:46])
  );

  lsic_ram_tag u_tag_way0 (
    .clk          (clk_core),
    .chip_enable  (tag_chip_enable[0]),
    .write_enable (tag_write_enable[0]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[27:0])
  );

  lsic_ram_tag u_tag_way1 (
    .clk          (clk_core),
    .chip_enable  (tag_chip_enable[1]),
    .write_enable (tag_write_enable[1]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[55:28])
  );

  lsic_ram_tag u_tag_way2 (
    .clk          (clk_core),
    .chip_enable  (tag_chip_enable[2]),
    .write_enable (tag_write_enable[2]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[83:56])
  );

  lsic_ram_tag u_tag_way3 (
    .clk          (clk_core),
    .chip_enable  (tag_chip_enable[3]),
    .write_enable (tag_write_enable[3]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[111:84])
  );

  // ---------------------------------------------------------------
  // Fetcher
  // ---------------------------------------------------------------
  wire         stream_begin;
  wire [2:0]   stream_pointer;
  wire         aligner_halted;
  wire         aligner_ended;
  wire         aligner_checked;
  wire [11:6]  aligner_checked_line;
  wire         miss_valid;
  wire [39:6]  miss_pa;
  wire [39:6]  miss_va;
  wire         miss_demand;
  wire [4:0]   miss_offset;
  wire         miss_grant;
  wire [1:0]   miss_buffer;
  wire [3:0]   buffer_open;
  wire [3:0]   buffer_error;
  wire         xlate_miss_valid;
  wire [23:0]  xlate_miss_vpn;
  wire         xlate_miss_grant;
  wire         xlate_pending;
  wire         xlate_error;
  wire         installed;
  wire [11:6]  installed_line;
  wire [3:0]   read_bank;
  wire [7:0]   read_address;
  wire         index_read;
  wire [255:0] pair_read_data;
  wire [63:0]  index_read_data;
  wire [2:0]   free_count;
  wire         push_valid;
  wire [127:0] push_data;
  wire [7:0]   push_start;
  wire [7:0]   push_known;
  wire         push_fault;
  wire [39:4]  push_va;
  wire         carry_valid;
  wire         carry_confirmed;
  wire         carry_pending;
  wire [39:6]  carry_line;
  wire         stream_halted;
  wire         stream_line_valid;
  wire [11:6]  stream_set;
  wire [4:0]   carry_offset;
  wire [1:0]   slot_hit;
  wire [7:0]   slot0_location;
  wire [7:0]   slot1_location;

  lsic_fetcher u_fetcher (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .invalidate       (invalidate),
    .start_valid      (start_valid),
    .start_va         (start_va),
    .start_enabled    (start_enabled),
    .stream_begin     (stream_begin),
    .stream_pointer   (stream_pointer),
    .aligner_halted   (aligner_halted),
    .aligner_ended    (aligner_ended),
    .aligner_checked  (aligner_checked),
    .aligner_checked_line (aligner_checked_line),
    .lookup_valid     (lookup_valid),
    .lookup_slot      (lookup_slot),
    .lookup_line      (lookup_line),
    .lookup_grant     (lookup_grant),
    .result_valid     (result_valid),
    .result_dest      (result_dest),
    .result_xlate_hit (result_xlate_hit),
    .result_exec      (result_exec),
    .result_ppn       (result_ppn),
    .result_line_hit  (result_line_hit),
    .result_way       (result_way),
    .miss_valid       (miss_valid),
    .miss_pa          (miss_pa),
    .miss_va          (miss_va),
    .miss_demand      (miss_demand),
    .miss_offset      (miss_offset),
    .miss_grant       (miss_grant),
    .miss_buffer      (miss_buffer),
    .buffer_open      (buffer_open),
    .buffer_error     (buffer_error),
    .xlate_miss_valid (xlate_miss_valid),
    .xlate_miss_vpn   (xlate_miss_vpn),
    .xlate_miss_grant (xlate_miss_grant),
    .xlate_pending    (xlate_pending),
    .xlate_error      (xlate_error),
    .xlate_vpn        (xlate_write_vpn[4:0]),
    .installed        (installed),
    .installed_line   (installed_line),
    .read_bank        (read_bank),
    .read_address     (read_address),
    .index_read       (index_read),
    .pair_read_data   (pair_read_data),
    .index_read_data  (index_read_data),
    .free_count       (free_count),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .push_start       (push_start),
    .push_known       (push_known),
    .push_fault       (push_fault),
    .push_va          (push_va),
    .carry_valid      (carry_valid),
    .carry_confirmed  (carry_confirmed),
    .carry_pending    (carry_pending),
    .carry_line       (carry_line),
    .carry_offset     (carry_offset),
    .slot_hit         (slot_hit),
    .slot0_location   (slot0_location),
    .slot1_location   (slot1_location),
    .stream_halted    (stream_halted),
    .stream_line_valid(stream_line_valid),
    .stream_set       (stream_set)
  );

  // ---------------------------------------------------------------
  // Fill buffers
  // ---------------------------------------------------------------
  wire [FILL_BUFFERS-1:0] install_ready;
  wire [FILL_BUFFERS-1:0] buffer_marked;
  wire [1:0]              install_select;
  wire [1:0]              install_odd;
  wire                    install_close;
  wire [255:0]            install_data;
  wire [63:0]             install_lengths;
  wire [39:6]             install_pa;
  wire [39:6]             install_va;
  wire                    install_demand;
  wire [4:0]              install_offset;

  lsic_fill #(
    .FILL_BUFFERS (FILL_BUFFERS)
  ) u_fill (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .invalidate        (invalidate),
    .rsp_valid         (response_valid),
    .rsp_data          (response_data),
    .rsp_buffer        (response_buffer),
    .rsp_kind          (response_kind),
    .rsp_beat          (response_beat),
    .rsp_err           (response_err),
    .req_ready         (fill_req_ready),
    .fill_req_valid    (fill_req_valid),
    .fill_req_addr     (fill_req_addr),
    .fill_req_kind     (fill_req_kind),
    .fill_req_buffer   (fill_req_buffer),
    .miss_valid        (miss_valid),
    .miss_pa           (miss_pa),
    .miss_va           (miss_va),
    .miss_demand       (miss_demand),
    .miss_offset       (miss_offset),
    .miss_grant        (miss_grant),
    .miss_buffer       (miss_buffer),
    .buffer_open       (buffer_open),
    .buffer_error      (buffer_error),
    .xlate_miss_valid  (xlate_miss_valid),
    .xlate_miss_vpn    (xlate_miss_vpn),
    .xlate_miss_grant  (xlate_miss_grant),
    .xlate_pending     (xlate_pending),
    .xlate_error       (xlate_error),
    .xlate_write_valid (xlate_write_valid),
    .xlate_write_vpn   (xlate_write_vpn),
    .xlate_write_ppn   (xlate_write_ppn),
    .xlate_write_exec  (xlate_write_exec),
    .xlate_write_grant (xlate_write_grant),
    .carry_confirmed   (carry_confirmed),
    .carry_pending     (carry_pending),
    .carry_set         (carry_line[11:6]),
    .stream_halted     (stream_halted),
    .stream_line_valid (stream_line_valid),
    .stream_set        (stream_set),
    .install_ready     (install_ready),
    .buffer_marked     (buffer_marked),
    .install_select    (install_select),
    .install_odd       (install_odd),
    .install_close     (install_close),
    .install_data      (install_data),
    .install_lengths   (install_lengths),
    .install_pa        (install_pa),
    .install_va        (install_va),
    .install_demand    (install_demand),
    .install_offset    (install_offset),
    .installed         (installed),
    .installed_line    (installed_line),
    .evt_miss          (evt_miss)
  );

  // ---------------------------------------------------------------
  // Install and index repair
  // ---------------------------------------------------------------
  wire [3:0]  bank_write;
  wire [7:0]  bank_write_address;
  wire [3:0]  repair_banks;
  wire [7:0]  repair_address;
  wire        index_write;
  wire [7:0]  index_write_address;
  wire [63:0] index_write_data;
  wire        aligner_miss;
  wire        index_miss;
  wire [39:1] index_miss_parcel_va;
  wire [39:1] index_miss_restart_va;

  wire [3:0]  bank_read_busy = read_bank | repair_banks;

  lsic_install #(
    .FILL_BUFFERS (FILL_BUFFERS)
  ) u_install (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .scan_en               (scan_en),
    .install_ready         (install_ready),
    .buffer_marked         (buffer_marked),
    .install_select        (install_select),
    .install_odd           (install_odd),
    .install_close         (install_close),
    .install_lengths       (install_lengths),
    .install_pa            (install_pa),
    .install_va            (install_va),
    .install_demand        (install_demand),
    .install_offset        (install_offset),
    .carry_valid           (carry_valid),
    .carry_line            (carry_line),
    .carry_offset          (carry_offset),
    .slot_hit              (slot_hit),
    .slot0_location        (slot0_location),
    .slot1_location        (slot1_location),
    .victim_request        (victim_request),
    .victim_set            (victim_set),
    .victim_exclude        (victim_exclude),
    .victim_grant          (victim_grant),
    .victim_way            (victim_way),
    .tag_write_request     (tag_write_request),
    .tag_write_set         (tag_write_set),
    .tag_write_way         (tag_write_way),
    .tag_write_tag         (tag_write_tag),
    .tag_write_grant       (tag_write_grant),
    .repair_lookup         (repair_lookup),
    .repair_line           (repair_line),
    .repair_grant          (repair_grant),
    .result_valid          (result_valid),
    .result_dest           (result_dest),
    .result_line_hit       (result_line_hit),
    .result_way            (result_way),
    .bank_read_busy        (bank_read_busy),
    .bank_write            (bank_write),
    .bank_write_address    (bank_write_address),
    .repair_banks          (repair_banks),
    .repair_address        (repair_address),
    .pair_read_data        (pair_read_data),
    .index_read_busy       (index_read),
    .index_write           (index_write),
    .index_write_address   (index_write_address),
    .index_write_data      (index_write_data),
    .index_miss            (index_miss),
    .index_miss_parcel_va  (index_miss_parcel_va),
    .index_miss_restart_va (index_miss_restart_va),
    .repair_abort          (request_valid),
    .restart_valid         (restart_valid),
    .restart_va            (restart_va)
  );

  // ---------------------------------------------------------------
  // Data banks and index
  // ---------------------------------------------------------------
  // Reads always win the port. The install writes only the banks that no
  // read holds in the cycle.
  wire [3:0] bank_chip_enable  = bank_read_busy | bank_write;
  wire [3:0] bank_write_enable = bank_write & ~bank_read_busy;
  wire [7:0] bank_read_address = (|read_bank) ? read_address : repair_address;

  // Each pair reads at most one bank a cycle, so its read data leave the
  // pair's channel on one 128-bit bus.
  wire [511:0] bank_read_data;
  reg  [1:0]   pair_odd;

  always @(posedge clk_core) begin
    pair_odd <= {bank_read_busy[3], bank_read_busy[1]};
  end

  assign pair_read_data[127:0]   = pair_odd[0] ? bank_read_data[255:128] : bank_read_data[127:0];
  assign pair_read_data[255:128] = pair_odd[1] ? bank_read_data[511:384] : bank_read_data[383:256];

  lsic_ram_data u_data_bank0 (
    .clk          (clk_core),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_read_busy[0] ? bank_read_address : bank_write_address),
    .write_data   (install_data[127:0]),
    .read_data    (bank_read_data[127:0])
  );

  lsic_ram_data u_data_bank1 (
    .clk          (clk_core),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_read_busy[1] ? bank_read_address : bank_write_address),
    .write_data   (install_data[127:0]),
    .read_data    (bank_read_data[255:128])
  );

  lsic_ram_data u_data_bank2 (
    .clk          (clk_core),
    .chip_enable  (bank_chip_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_read_busy[2] ? bank_read_address : bank_write_address),
    .write_data   (install_data[255:128]),
    .read_data    (bank_read_data[383:256])
  );

  lsic_ram_data u_data_bank3 (
    .clk          (clk_core),
    .chip_enable  (bank_chip_enable[3]),
    .write_enable (bank_write_enable[3]),
    .address      (bank_read_busy[3] ? bank_read_address : bank_write_address),
    .write_data   (install_data[255:128]),
    .read_data    (bank_read_data[511:384])
  );

  lsic_ram_index u_index (
    .clk          (clk_core),
    .chip_enable  (index_read | index_write),
    .write_enable (index_write & ~index_read),
    .address      (index_read ? read_address : index_write_address),
    .write_data   (index_write_data),
    .read_data    (index_read_data)
  );

  // ---------------------------------------------------------------
  // Chunk queue, aligner and response
  // ---------------------------------------------------------------
  wire [127:0] head0_data;
  wire [7:0]   head0_start;
  wire [7:0]   head0_known;
  wire         head0_fault;
  wire [39:4]  head0_va;
  wire         head0_valid;
  wire [127:0] head1_data;
  wire [7:0]   head1_start;
  wire [7:0]   head1_known;
  wire         head1_fault;
  wire [39:4]  head1_va;
  wire         head1_valid;
  wire         pop;
  wire         credit_ok;
  wire         bundle_valid;
  wire [63:0]  bundle_raw0;
  wire [63:0]  bundle_raw1;
  wire [1:0]   bundle_fault;
  wire [5:0]   bundle_tag;
  wire [1:0]   bundle_seq;

  lsic_chunk_queue u_chunk_queue (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .drop        (stream_begin),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .push_start  (push_start),
    .push_known  (push_known),
    .push_fault  (push_fault),
    .push_va     (push_va),
    .free_count  (free_count),
    .head0_valid (head0_valid),
    .head0_data  (head0_data),
    .head0_start (head0_start),
    .head0_known (head0_known),
    .head0_fault (head0_fault),
    .head0_va    (head0_va),
    .head1_valid (head1_valid),
    .head1_data  (head1_data),
    .head1_start (head1_start),
    .head1_known (head1_known),
    .head1_fault (head1_fault),
    .head1_va    (head1_va),
    .pop         (pop)
  );

  lsic_aligner u_aligner (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .scan_en               (scan_en),
    .stream_start          (stream_begin),
    .start_ptr             (stream_pointer),
    .stream_tag            (stream_tag),
    .stream_seq            (stream_seq),
    .drop_stream           (stream_begin),
    .head0_valid           (head0_valid),
    .head0_data            (head0_data),
    .head0_start           (head0_start),
    .head0_known           (head0_known),
    .head0_fault           (head0_fault),
    .head0_va              (head0_va),
    .head1_valid           (head1_valid),
    .head1_data            (head1_data),
    .head1_start           (head1_start),
    .head1_known           (head1_known),
    .head1_fault           (head1_fault),
    .head1_va              (head1_va),
    .pop                   (pop),
    .credit_ok             (credit_ok),
    .out_valid             (bundle_valid),
    .out_raw0              (bundle_raw0),
    .out_raw1              (bundle_raw1),
    .out_fault             (bundle_fault),
    .out_tag               (bundle_tag),
    .out_seq               (bundle_seq),
    .index_miss            (aligner_miss),
    .index_miss_parcel_va  (index_miss_parcel_va),
    .index_miss_restart_va (index_miss_restart_va),
    .stream_ended          (aligner_ended),
    .halted                (aligner_halted),
    .checked               (aligner_checked),
    .checked_line          (aligner_checked_line)
  );

  // The aligner still runs the old stream in the request cycle. Its index
  // miss from that cycle is dropped with its bundle, or the repair would
  // restart the old stream under the new request's tag.
  assign index_miss     = aligner_miss & ~begin_core;
  assign evt_index_miss = index_miss;

  lsic_response u_response (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .in_valid        (bundle_valid),
    .in_raw0         (bundle_raw0),
    .in_raw1         (bundle_raw1),
    .in_fault        (bundle_fault),
    .in_tag          (bundle_tag),
    .in_seq          (bundle_seq),
    .discard         (begin_core),
    .core_rsp_credit (core_rsp_credit),
    .credit_ok       (credit_ok),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_bundle (core_rsp_bundle),
    .core_rsp_tag    (core_rsp_tag),
    .core_rsp_seq    (core_rsp_seq),
    .core_rsp_fault  (core_rsp_fault),
    .evt_bundle      (evt_bundle)
  );

endmodule
