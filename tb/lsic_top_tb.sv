// ---------------------------------------------------------------
// lsic_top_tb.sv  Self-checking testbench of the Lauenburg-SIC top
// ---------------------------------------------------------------
`timescale 1ns/1ps

module lsic_top_tb;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------
  localparam int     CORES             = 8;
  localparam int     MEMORY_LIMIT      = 4096;
  localparam int     PAGE_LIMIT        = 256;
  localparam int     REQUEST_LIMIT     = 2048;
  localparam int     EXPECT_LIMIT      = 32768;
  localparam int     HIT_LATENCY       = 12;
  localparam int     RESPONSE_SLOTS    = 8;
  localparam int     L2_CREDITS        = 4;
  localparam longint REQUEST_SPACING   = 8;
  localparam longint STREAM_CUT        = 12;
  localparam longint WATCHDOG_CYCLES   = 15000;
  localparam int     ERROR_PRINTS      = 40;
  localparam int     HALTED_POINTS     = 16;
  localparam int     HALTED_DELAY      = 36;
  localparam int     INVALIDATE_POINTS = 16;
  localparam int     REPAIR_POINTS     = 8;

  localparam logic [31:0] ID_VALUE        = 32'h4C534943;
  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_INVAL   = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNT   = 12'h100;

  localparam int EVENT_HIT        = 0;
  localparam int EVENT_MISS       = 1;
  localparam int EVENT_INDEX_MISS = 2;
  localparam int EVENT_BUNDLE     = 3;

  // request record flags
  localparam int FLAG_HIT     = 1;
  localparam int FLAG_RATE    = 2;
  localparam int FLAG_BARRIER = 4;

  // ---------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------
  string  test_name;
  string  case_folder;
  real    period_ns;
  int     seed;
  bit     trace;
  int     error_count;
  longint cycle;

  // core agents
  int     credit_chance;
  bit     credit_hold        [CORES];
  int     barrier_release    [CORES];
  int     extra_credits      [CORES];

  // L2 agent
  int     l2_latency_min;
  int     l2_latency_max;
  int     l2_beat_gap_max;
  int     l2_ready_chance;
  longint l2_ready_low_until;
  bit     l2_hold            [CORES];
  int     memory_generation;
  int     fill_buffers;

  // closing checks
  int     index_expected     [CORES];

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------
  logic clk_core;
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;

  // clk_axi changes only on clk_core rising edges, in the same time step.
  // The clocks start after the case is loaded at time 0.
  initial begin
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    #1;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------
  logic         req_valid   [CORES];
  logic [39:0]  req_addr    [CORES];
  logic [5:0]   req_tag     [CORES];
  logic [1:0]   req_seq     [CORES];
  wire          req_credit  [CORES];
  wire          rsp_valid   [CORES];
  wire  [127:0] rsp_bundle  [CORES];
  wire  [5:0]   rsp_tag     [CORES];
  wire  [1:0]   rsp_seq     [CORES];
  wire  [1:0]   rsp_fault   [CORES];
  logic         rsp_credit  [CORES];

  wire          l2_req_valid;
  logic         l2_req_ready;
  wire  [33:0]  l2_req_addr;
  wire          l2_req_kind;
  wire  [5:0]   l2_req_id;
  logic         l2_rsp_valid;
  logic [255:0] l2_rsp_data;
  logic [5:0]   l2_rsp_id;
  logic         l2_rsp_beat;
  logic         l2_rsp_err;
  wire          l2_rsp_credit;

  logic         axi_awvalid;
  wire          axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [11:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  wire  [7:0]   scan_out;

`define CORE_LINK(i) \
    .core``i``_req_valid   (req_valid[i]), \
    .core``i``_req_addr    (req_addr[i]), \
    .core``i``_req_tag     (req_tag[i]), \
    .core``i``_req_seq     (req_seq[i]), \
    .core``i``_req_credit  (req_credit[i]), \
    .core``i``_rsp_valid   (rsp_valid[i]), \
    .core``i``_rsp_bundle  (rsp_bundle[i]), \
    .core``i``_rsp_tag     (rsp_tag[i]), \
    .core``i``_rsp_seq     (rsp_seq[i]), \
    .core``i``_rsp_fault   (rsp_fault[i]), \
    .core``i``_rsp_credit  (rsp_credit[i]),

  lsic_top dut (
    `CORE_LINK(0)
    `CORE_LINK(1)
    `CORE_LINK(2)
    `CORE_LINK(3)
    `CORE_LINK(4)
    `CORE_LINK(5)
    `CORE_LINK(6)
    `CORE_LINK(7)
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_kind    (l2_req_kind),
    .l2_req_id      (l2_req_id),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_data    (l2_rsp_data),
    .l2_rsp_id      (l2_rsp_id),
    .l2_rsp_beat    (l2_rsp_beat),
    .l2_rsp_err     (l2_rsp_err),
    .l2_rsp_credit  (l2_rsp_credit),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

`undef CORE_LINK

  // ---------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------
  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= ERROR_PRINTS)
      $display("ERROR %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------
  // memory word: [511:0] line, [545:512] PA[39:6], [549:548] generation,
  // [552] fill error, [575:560] latency in cycles (0 for the run's range)
  // page word: [23:0] VPN, [47:24] PPN, [48] execute, [52] unmapped,
  // [57:56] generation
  // request word: [39:0] VA, [45:40] tag, [50:48] slice, [63:52] flags,
  // [79:64] bundles taken, [95:80] gap, [111:96] expected count,
  // [127:112] expected base
  // expect word: [127:0] bundle, [129:128] fault
  // Word 0 of every file holds its record count.
  logic [575:0] memory_words  [MEMORY_LIMIT + 1];
  logic [63:0]  page_words    [PAGE_LIMIT + 1];
  logic [127:0] request_words [REQUEST_LIMIT + 1];
  logic [131:0] expect_words  [EXPECT_LIMIT + 1];

  int           memory_count;
  int           page_count;
  int           request_count;
  int           expect_count;

  logic [39:0]  record_address [REQUEST_LIMIT];
  logic [5:0]   record_tag     [REQUEST_LIMIT];
  int           record_slice   [REQUEST_LIMIT];
  int           record_flags   [REQUEST_LIMIT];
  int           record_take    [REQUEST_LIMIT];
  int           record_gap     [REQUEST_LIMIT];
  int           record_count   [REQUEST_LIMIT];
  int           record_base    [REQUEST_LIMIT];
  int           slice_first    [CORES];
  int           slice_last     [CORES];

  int           line_index [logic [35:0]];
  int           page_index [logic [25:0]];

  task automatic load_case;
    string prefix;
    int    previous;

    prefix = {case_folder, "/top_", test_name};
    for (int i = 0; i <= MEMORY_LIMIT; i++)
      memory_words[i] = '0;
    for (int i = 0; i <= PAGE_LIMIT; i++)
      page_words[i] = '0;
    for (int i = 0; i <= REQUEST_LIMIT; i++)
      request_words[i] = '0;
    for (int i = 0; i <= EXPECT_LIMIT; i++)
      expect_words[i] = '0;

    $readmemh({prefix, "_memory.hex"},   memory_words);
    $readmemh({prefix, "_pages.hex"},    page_words);
    $readmemh({prefix, "_requests.hex"}, request_words);
    $readmemh({prefix, "_expect.hex"},   expect_words);

    memory_count  = int'(memory_words[0][31:0]);
    page_count    = int'(page_words[0][31:0]);
    request_count = int'(request_words[0][31:0]);
    expect_count  = int'(expect_words[0][31:0]);
    if (memory_count > MEMORY_LIMIT || page_count > PAGE_LIMIT
        || request_count > REQUEST_LIMIT || expect_count > EXPECT_LIMIT)
      fail($sformatf("case %s exceeds the bench's tables", prefix));
    if (memory_count == 0 || page_count == 0 || request_count == 0 || expect_count == 0)
      fail($sformatf("case %s: a file is missing or empty", prefix));

    // requests, grouped by slice
    for (int s = 0; s < CORES; s++) begin
      slice_first[s] = 0;
      slice_last[s]  = 0;
    end
    previous = -1;
    for (int r = 0; r < request_count && r < REQUEST_LIMIT; r++) begin
      record_address[r] = request_words[r + 1][39:0];
      record_tag[r]     = request_words[r + 1][45:40];
      record_slice[r]   = int'(request_words[r + 1][50:48]);
      record_flags[r]   = int'(request_words[r + 1][63:52]);
      record_take[r]    = int'(request_words[r + 1][79:64]);
      record_gap[r]     = int'(request_words[r + 1][95:80]);
      record_count[r]   = int'(request_words[r + 1][111:96]);
      record_base[r]    = int'(request_words[r + 1][127:112]);
      if (record_slice[r] < previous)
        fail($sformatf("request %0d is out of slice order", r));
      if (record_slice[r] != previous) begin
        slice_first[record_slice[r]] = r;
        previous = record_slice[r];
      end
      slice_last[record_slice[r]] = r + 1;
      if (record_base[r] + record_count[r] > expect_count)
        fail($sformatf("request %0d points past the expected bundles", r));
    end

    // lines and pages by generation
    for (int i = 1; i <= memory_count && i <= MEMORY_LIMIT; i++)
      line_index[{memory_words[i][549:548], memory_words[i][545:512]}] = i;
    for (int i = 1; i <= page_count && i <= PAGE_LIMIT; i++)
      page_index[{page_words[i][57:56], page_words[i][23:0]}] = i;

    $display("case %s: %0d lines, %0d pages, %0d requests, %0d expected bundles",
             prefix, memory_count, page_count, request_count, expect_count);
  endtask

  function automatic int find_line(input logic [33:0] line);
    logic [35:0] key;
    key = {memory_generation[1:0], line};
    if (line_index.exists(key))
      return line_index[key];
    key = {2'd0, line};
    if (line_index.exists(key))
      return line_index[key];
    return 0;
  endfunction

  function automatic int find_page(input logic [23:0] vpn);
    logic [25:0] key;
    key = {memory_generation[1:0], vpn};
    if (page_index.exists(key))
      return page_index[key];
    key = {2'd0, vpn};
    if (page_index.exists(key))
      return page_index[key];
    return 0;
  endfunction

  // ---------------------------------------------------------------
  // Core agents
  // ---------------------------------------------------------------
  bit     agent_parked        [CORES];
  bit     agent_armed         [CORES];
  int     agent_bundles       [CORES];
  int     agent_hits          [CORES];
  int     agent_latency_min   [CORES];
  int     agent_latency_max   [CORES];
  int     agent_rate_bundles  [CORES];
  longint agent_rate_cycles   [CORES];
  int     agent_held          [CORES];
  int     agent_credits       [CORES];
  int     agent_requests      [CORES];
  int     agent_credit_wait   [CORES];

  for (genvar g = 0; g < CORES; g++) begin : core

    logic         valid;
    logic [39:0]  address;
    logic [5:0]   tag;
    logic [1:0]   seq;
    logic         credit;

    assign req_valid[g]  = valid;
    assign req_addr[g]   = address;
    assign req_tag[g]    = tag;
    assign req_seq[g]    = seq;
    assign rsp_credit[g] = credit;

    // streams by stream number
    bit           stream_open   [4];
    bit           stream_ended  [4];
    bit           stream_over   [4];
    int           stream_record [4];
    int           stream_count  [4];
    longint       stream_sent   [4];
    longint       stream_cut    [4];
    longint       stream_first  [4];
    longint       stream_last   [4];

    int           record;
    int           active;
    bit           taking;
    int           current;
    int           next_seq;
    int           request_credits;
    int           held;
    int           blocked;
    int           gap_left;
    int           barriers_passed;
    int           extra_sent;
    longint       last_request;
    longint       credit_cycle;
    bit           started;
    bit           ran;

    int           bundles;
    int           hits;
    int           latency_min;
    int           latency_max;
    int           rate_bundles;
    longint       rate_cycles;
    int           requests;
    int           credit_wait;

    assign agent_bundles[g]      = bundles;
    assign agent_hits[g]         = hits;
    assign agent_latency_min[g]  = latency_min;
    assign agent_latency_max[g]  = latency_max;
    assign agent_rate_bundles[g] = rate_bundles;
    assign agent_rate_cycles[g]  = rate_cycles;
    assign agent_held[g]         = held;
    assign agent_credits[g]      = request_credits;
    assign agent_requests[g]     = requests;
    assign agent_credit_wait[g]  = credit_wait;

    bit           parked;

    function automatic bit at_barrier;
      return record < slice_last[g]
             && (record_flags[record] & FLAG_BARRIER) != 0
             && barriers_passed >= barrier_release[g];
    endfunction

    assign agent_parked[g] = parked;
    assign agent_armed[g]  = parked && request_credits > 0;

    // bundle check against the model's stream
    task automatic take_bundle;
      int           number;
      int           entry;
      int           index;
      int           latency;
      logic [131:0] expected;

      number = int'(rsp_seq[g]);
      bundles = bundles + 1;
      if (held >= RESPONSE_SLOTS)
        fail($sformatf("core%0d: bundle without a response credit (%0d slots held)", g, held));
      held = held + 1;

      if (!stream_open[number]) begin
        fail($sformatf("core%0d: bundle of stream %0d, which no request opened", g, number));
        return;
      end
      entry = stream_record[number];
      index = stream_count[number];
      stream_count[number] = index + 1;

      if (rsp_tag[g] != record_tag[entry])
        fail($sformatf("core%0d: request %0d bundle %0d tag %0h, expected %0h",
                       g, entry, index, rsp_tag[g], record_tag[entry]));
      if (stream_ended[number])
        fail($sformatf("core%0d: request %0d bundle %0d follows its fault bundle", g, entry, index));
      if (stream_cut[number] >= 0 && cycle - stream_cut[number] > STREAM_CUT)
        fail($sformatf("core%0d: request %0d bundle %0d arrives %0d cycles after a newer request",
                       g, entry, index, cycle - stream_cut[number]));

      if (index < record_count[entry]) begin
        expected = expect_words[record_base[entry] + index + 1];
        if (rsp_bundle[g] != expected[127:0] || rsp_fault[g] != expected[129:128])
          fail($sformatf("core%0d: request %0d (VA %h) bundle %0d is %h fault %0d, expected %h fault %0d",
                         g, entry, record_address[entry], index, rsp_bundle[g], rsp_fault[g],
                         expected[127:0], expected[129:128]));
      end else if (!stream_over[number]) begin
        stream_over[number] = 1'b1;
        fail($sformatf("core%0d: request %0d runs past its %0d expected bundles",
                       g, entry, record_count[entry]));
      end
      if (rsp_fault[g] != 2'd0)
        stream_ended[number] = 1'b1;

      // first bundle latency
      if (index == 0 && (record_flags[entry] & FLAG_HIT) != 0) begin
        latency = int'(cycle - stream_sent[number]);
        hits = hits + 1;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != HIT_LATENCY)
          fail($sformatf("core%0d: request %0d (VA %h) hit latency %0d cycles, expected %0d",
                         g, entry, record_address[entry], latency, HIT_LATENCY));
      end

      // sustained rate over the bundles taken
      if ((record_flags[entry] & FLAG_RATE) != 0 && index < record_take[entry]) begin
        if (index == 0)
          stream_first[number] = cycle;
        else if (cycle != stream_last[number] + 1)
          fail($sformatf("core%0d: request %0d bundle %0d after a gap of %0d cycles",
                         g, entry, index, cycle - stream_last[number] - 1));
        stream_last[number] = cycle;
        if (index == record_take[entry] - 1) begin
          rate_bundles = rate_bundles + record_take[entry];
          rate_cycles  = rate_cycles + (cycle - stream_first[number] + 1);
        end
      end

      // beyond its take the newest stream waits in the core's slots
      if (number == current && index >= record_take[entry])
        blocked = blocked + 1;
    endtask

    task automatic send_request;
      int number;

      number = next_seq;
      valid   <= 1'b1;
      address <= record_address[record];
      tag     <= record_tag[record];
      seq     <= 2'(number);

      if (last_request >= 0 && cycle + 1 - last_request < REQUEST_SPACING)
        fail($sformatf("core%0d: request credit came back %0d cycles after the last request",
                       g, cycle + 1 - last_request));
      if (current >= 0)
        stream_cut[current] = cycle + 1;
      stream_open[number]   = 1'b1;
      stream_ended[number]  = 1'b0;
      stream_over[number]   = 1'b0;
      stream_record[number] = record;
      stream_count[number]  = 0;
      stream_sent[number]   = cycle + 1;
      stream_cut[number]    = -1;
      if ((record_flags[record] & FLAG_BARRIER) != 0)
        barriers_passed = barriers_passed + 1;

      if (trace)
        $display("%0d core%0d request %0d address %h seq %0d", cycle, g, record,
                 record_address[record], number);
      if (requests == 0)
        credit_wait = int'(cycle - credit_cycle);
      last_request    = cycle + 1;
      current         = number;
      active          = record;
      taking          = 1'b1;
      blocked         = 0;
      request_credits = 0;
      record          = record + 1;
      next_seq        = (number + 1) % 4;
      requests        = requests + 1;
    endtask

    initial begin
      valid           = 1'b0;
      address         = '0;
      tag             = '0;
      seq             = '0;
      credit          = 1'b0;
      started         = 1'b0;
      ran             = 1'b0;
      parked          = 1'b0;
      taking          = 1'b0;
      record          = 0;
      barriers_passed = 0;
      extra_sent      = 0;
      request_credits = 0;
      held            = 0;
      bundles         = 0;
      hits            = 0;
      latency_min     = 1 << 30;
      latency_max     = 0;
      rate_bundles    = 0;
      rate_cycles     = 0;
      requests        = 0;
      credit_wait     = -1;
      for (int s = 0; s < 4; s++) begin
        stream_open[s]  = 1'b0;
        stream_count[s] = 0;
      end
    end

    always @(posedge clk_core) begin
      if (!rst_core_n) begin
        valid   <= 1'b0;
        credit  <= 1'b0;
        for (int s = 0; s < 4; s++) begin
          stream_open[s] = 1'b0;
          stream_cut[s]  = -1;
        end
        // a reset in mid-traffic drops the records up to the next barrier
        if (!started)
          record = slice_first[g];
        while (ran && record < slice_last[g] && (record_flags[record] & FLAG_BARRIER) == 0)
          record = record + 1;
        started         = 1'b1;
        ran             = 1'b0;
        active          = -1;
        taking          = 1'b0;
        current         = -1;
        next_seq        = 0;
        request_credits = 0;
        held            = 0;
        blocked         = 0;
        gap_left        = 0;
        extra_sent      = extra_credits[g];
        last_request    = -1;
        credit_cycle    = 0;
        bundles         = 0;
        hits            = 0;
        latency_min     = 1 << 30;
        latency_max     = 0;
        rate_bundles    = 0;
        rate_cycles     = 0;
        requests        = 0;
        credit_wait     = -1;
        parked          = 1'b0;
      end else begin
        valid <= 1'b0;
        ran    = 1'b1;

        // request credit
        if (req_credit[g]) begin
          if (request_credits != 0)
            fail($sformatf("core%0d: second request credit while one is held", g));
          request_credits = 1;
          credit_cycle    = cycle;
        end

        if (rsp_valid[g])
          take_bundle();

        // next request
        if (taking && (stream_count[current] >= record_take[active] || stream_ended[current])) begin
          taking   = 1'b0;
          gap_left = record_gap[active];
        end
        if (!taking && record < slice_last[g] && !at_barrier()) begin
          if (gap_left > 0)
            gap_left = gap_left - 1;
          else if (request_credits > 0)
            send_request();
        end

        // response credits, one a cycle
        if (extra_credits[g] > extra_sent && held == 0) begin
          credit    <= 1'b1;
          extra_sent = extra_sent + 1;
        end else if (held > blocked && !credit_hold[g] && $urandom_range(0, 99) < credit_chance) begin
          credit <= 1'b1;
          held    = held - 1;
        end else begin
          credit <= 1'b0;
        end

        parked = !taking && (record >= slice_last[g] || at_barrier());
      end
    end

  end

  // ---------------------------------------------------------------
  // L2 agent
  // ---------------------------------------------------------------
  bit           pending_valid   [64];
  bit           pending_kind    [64];
  bit           pending_marked  [64];
  bit           pending_err     [64];
  int           pending_beat    [64];
  longint       pending_due     [64];
  logic [33:0]  pending_address [64];
  logic [511:0] pending_data    [64];

  int           l2_credits;
  int           l2_outstanding;
  int           line_requests        [CORES];
  int           translation_requests [CORES];
  int           line_fetches         [logic [36:0]];
  int           page_fetches         [logic [26:0]];
  longint       l2_last_activity;
  bit           request_waiting;
  logic [33:0]  request_address;
  logic         request_kind;
  logic [5:0]   request_id;

  function automatic logic [255:0] noise;
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  task automatic clear_l2;
    for (int i = 0; i < 64; i++)
      pending_valid[i] = 1'b0;
    for (int s = 0; s < CORES; s++) begin
      line_requests[s]        = 0;
      translation_requests[s] = 0;
    end
    line_fetches.delete();
    page_fetches.delete();
    l2_credits      = 0;
    l2_outstanding  = 0;
    request_waiting = 1'b0;
  endtask

  task automatic accept_request;
    int          id;
    int          slice;
    int          buffer;
    int          lines;
    int          entry;
    int          latency;
    logic [36:0] line_key;
    logic [26:0] page_key;

    id     = int'(l2_req_id);
    slice  = int'(l2_req_id[5:3]);
    buffer = int'(l2_req_id[2:1]);
    latency = $urandom_range(l2_latency_min, l2_latency_max);

    if (l2_req_id[0] != l2_req_kind)
      fail($sformatf("l2: request id %0h carries kind %0d", l2_req_id, l2_req_kind));
    if (pending_valid[id])
      fail($sformatf("l2: id %0h reused while its answer is outstanding", l2_req_id));

    if (l2_req_kind) begin
      if (buffer != 0 || l2_req_addr[33:24] != '0)
        fail($sformatf("l2: translation request id %0h address %h", l2_req_id, l2_req_addr));
      for (int i = 0; i < 64; i++)
        if (pending_valid[i] && pending_kind[i] && i / 8 == slice)
          fail($sformatf("l2: slice %0d has a second translation miss outstanding", slice));
      entry = find_page(l2_req_addr[23:0]);
      pending_data[id] = {noise(), noise()};
      if (entry != 0 && !page_words[entry][52]) begin
        pending_err[id] = 1'b0;
        pending_data[id][24:0] = {page_words[entry][48], page_words[entry][47:24]};
      end else begin
        pending_err[id] = 1'b1;
      end
      translation_requests[slice] = translation_requests[slice] + 1;
      page_key = {3'(slice), l2_req_addr[23:0]};
      if (page_fetches.exists(page_key))
        page_fetches[page_key] = page_fetches[page_key] + 1;
      else
        page_fetches[page_key] = 1;
    end else begin
      lines = 0;
      for (int i = 0; i < 64; i++)
        if (pending_valid[i] && !pending_kind[i] && i / 8 == slice) begin
          lines = lines + 1;
          if (pending_address[i] == l2_req_addr && !pending_marked[i])
            fail($sformatf("l2: slice %0d requests line %h while its fill is outstanding",
                           slice, l2_req_addr));
        end
      if (buffer >= fill_buffers || lines >= fill_buffers)
        fail($sformatf("l2: slice %0d fill buffer %0d with %0d fills outstanding, %0d buffers",
                       slice, buffer, lines, fill_buffers));
      entry = find_line(l2_req_addr);
      if (entry != 0 && memory_words[entry][552]) begin
        pending_err[id]  = 1'b1;
        pending_data[id] = {noise(), noise()};
      end else begin
        pending_err[id]  = 1'b0;
        pending_data[id] = entry != 0 ? memory_words[entry][511:0] : '0;
      end
      if (entry != 0 && memory_words[entry][575:560] != '0)
        latency = int'(memory_words[entry][575:560]);
      line_requests[slice] = line_requests[slice] + 1;
      line_key = {3'(slice), l2_req_addr};
      if (line_fetches.exists(line_key))
        line_fetches[line_key] = line_fetches[line_key] + 1;
      else
        line_fetches[line_key] = 1;
    end

    if (trace)
      $display("%0d l2 request id %h kind %0d address %h latency %0d", cycle, l2_req_id,
               l2_req_kind, l2_req_addr, latency);
    pending_valid[id]   = 1'b1;
    pending_kind[id]    = l2_req_kind;
    pending_marked[id]  = 1'b0;
    pending_beat[id]    = 0;
    pending_due[id]     = cycle + longint'(latency);
    pending_address[id] = l2_req_addr;
  endtask

  task automatic send_beat;
    int start;
    int id;

    start = $urandom_range(0, 63);
    for (int i = 0; i < 64; i++) begin
      id = (start + i) % 64;
      if (pending_valid[id] && pending_due[id] <= cycle && !l2_hold[id / 8]) begin
        l2_rsp_valid <= 1'b1;
        l2_rsp_id    <= 6'(id);
        l2_rsp_beat  <= pending_beat[id] == 1;
        l2_rsp_err   <= pending_err[id];
        l2_rsp_data  <= pending_beat[id] == 0 ? pending_data[id][255:0] : pending_data[id][511:256];
        l2_credits    = l2_credits - 1;
        if (trace)
          $display("%0d l2 beat id %h beat %0d err %0d", cycle, 6'(id), pending_beat[id], pending_err[id]);
        if (pending_kind[id] || pending_beat[id] == 1) begin
          pending_valid[id] = 1'b0;
        end else begin
          pending_beat[id] = 1;
          pending_due[id]  = cycle + 1 + longint'($urandom_range(0, l2_beat_gap_max));
        end
        return;
      end
    end
  endtask

  initial begin
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_data  = '0;
    l2_rsp_id    = '0;
    l2_rsp_beat  = 1'b0;
    l2_rsp_err   = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      clear_l2();
      l2_req_ready <= 1'b0;
      l2_rsp_valid <= 1'b0;
    end else begin
      if (l2_rsp_credit) begin
        l2_credits = l2_credits + 1;
        if (l2_credits > L2_CREDITS)
          fail($sformatf("l2: the top granted %0d response credits", l2_credits));
      end

      // a request is held until it is taken
      if (request_waiting && (!l2_req_valid || l2_req_addr != request_address
                              || l2_req_kind != request_kind || l2_req_id != request_id))
        fail("l2: request dropped or changed before l2_req_ready");
      if (l2_req_valid && l2_req_ready) begin
        accept_request();
        l2_last_activity = cycle;
      end
      request_waiting = l2_req_valid && !l2_req_ready;
      request_address = l2_req_addr;
      request_kind    = l2_req_kind;
      request_id      = l2_req_id;
      l2_req_ready   <= cycle >= l2_ready_low_until && $urandom_range(0, 99) < l2_ready_chance;

      // one beat a cycle while a credit is held
      l2_rsp_valid <= 1'b0;
      if (l2_credits > 0)
        send_beat();

      l2_outstanding = 0;
      for (int i = 0; i < 64; i++)
        if (pending_valid[i])
          l2_outstanding = l2_outstanding + 1;
      if (l2_outstanding != 0)
        l2_last_activity = cycle;
    end
  end

  // outstanding fills of invalidated slices may be fetched again
  task automatic mark_invalidated(input logic [7:0] slices);
    for (int i = 0; i < 64; i++)
      if (pending_valid[i] && slices[i / 8])
        pending_marked[i] = 1'b1;
  endtask

  function automatic int line_fetch_count(input int slice, input logic [33:0] line);
    logic [36:0] key;
    key = {3'(slice), line};
    return line_fetches.exists(key) ? line_fetches[key] : 0;
  endfunction

  function automatic int page_fetch_count(input int slice, input logic [23:0] vpn);
    logic [26:0] key;
    key = {3'(slice), vpn};
    return page_fetches.exists(key) ? page_fetches[key] : 0;
  endfunction

  // ---------------------------------------------------------------
  // Links idle in core reset
  // ---------------------------------------------------------------
  bit idle_check;

  always @(posedge clk_core) begin
    if (idle_check) begin
      for (int i = 0; i < CORES; i++)
        if (req_credit[i] || rsp_valid[i])
          fail($sformatf("core%0d: link active during the core reset", i));
      if (l2_req_valid || l2_rsp_credit)
        fail("l2: link active during the core reset");
    end
  end

  // ---------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------
  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
  end

  // The channels are driven from processes on clk_axi, never from the
  // sequence itself, because Verilator can apply a non-blocking assignment
  // made after an event control in a task within the same time step.
  int          write_posted;
  int          write_served;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_state;
  int          write_wait;
  int          write_delay;
  bit          write_address_done;
  bit          write_data_done;

  int          read_posted;
  int          read_served;
  logic [11:0] read_address;
  logic [31:0] read_result;
  int          read_state;
  int          read_wait;
  int          read_delay;

  // responses left waiting, and transfers that an AXI reset may cut
  bit          axi_hold_responses;
  bit          axi_cut_allowed;
  bit          axi_valid_check;

  // channels still without a request since the last AXI reset
  bit          axi_read_quiet;
  bit          axi_write_quiet;
  bit          axi_address_seen;
  bit          axi_data_seen;

  initial begin
    write_posted       = 0;
    write_served       = 0;
    write_state        = 0;
    read_posted        = 0;
    read_served        = 0;
    read_state         = 0;
    axi_hold_responses = 1'b0;
    axi_cut_allowed    = 1'b0;
    axi_valid_check    = 1'b0;
    axi_read_quiet     = 1'b0;
    axi_write_quiet    = 1'b0;
    axi_address_seen   = 1'b0;
    axi_data_seen      = 1'b0;
  end

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      if (write_state != 0) begin
        if (!axi_cut_allowed)
          fail($sformatf("axi: write to %h cut by the AXI reset", write_address));
        write_served = write_served + 1;
      end
      write_state  = 0;
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_bready  <= 1'b0;
    end else if (write_state == 0) begin
      if (write_posted != write_served) begin
        axi_awaddr        <= write_address;
        axi_awvalid       <= 1'b1;
        axi_wdata         <= write_data;
        axi_wstrb         <= write_strobe;
        axi_wvalid        <= 1'b1;
        write_address_done = 1'b0;
        write_data_done    = 1'b0;
        write_wait         = 0;
        write_state        = 1;
      end
    end else if (write_state == 1) begin
      if (axi_awvalid && axi_awready) begin
        axi_awvalid       <= 1'b0;
        write_address_done = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        axi_wvalid     <= 1'b0;
        write_data_done = 1'b1;
      end
      write_wait = write_wait + 1;
      if (write_address_done && write_data_done) begin
        write_delay = $urandom_range(0, 2);
        write_wait  = 0;
        write_state = 2;
      end else if (write_wait > 100) begin
        fail($sformatf("axi: write to %h not taken", write_address));
        axi_awvalid <= 1'b0;
        axi_wvalid  <= 1'b0;
        write_served = write_served + 1;
        write_state  = 0;
      end
    end else begin
      write_wait = write_wait + 1;
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp != 2'b00)
          fail($sformatf("axi: write to %h answered %0d", write_address, axi_bresp));
        axi_bready  <= 1'b0;
        write_served = write_served + 1;
        write_state  = 0;
      end else if (write_wait > 100) begin
        fail($sformatf("axi: no write response from %h", write_address));
        axi_bready  <= 1'b0;
        write_served = write_served + 1;
        write_state  = 0;
      end else if (write_delay > 0) begin
        write_delay = write_delay - 1;
      end else if (!axi_hold_responses) begin
        axi_bready <= 1'b1;
      end
    end
  end

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      if (read_state != 0) begin
        if (!axi_cut_allowed)
          fail($sformatf("axi: read of %h cut by the AXI reset", read_address));
        read_served = read_served + 1;
      end
      read_state   = 0;
      axi_arvalid <= 1'b0;
      axi_rready  <= 1'b0;
    end else if (read_state == 0) begin
      if (read_posted != read_served) begin
        axi_araddr  <= read_address;
        axi_arvalid <= 1'b1;
        read_wait    = 0;
        read_state   = 1;
      end
    end else if (read_state == 1) begin
      read_wait = read_wait + 1;
      if (axi_arvalid && axi_arready) begin
        axi_arvalid <= 1'b0;
        read_delay   = $urandom_range(0, 2);
        read_wait    = 0;
        read_state   = 2;
      end else if (read_wait > 100) begin
        fail($sformatf("axi: read of %h not taken", read_address));
        axi_arvalid <= 1'b0;
        read_result  = '0;
        read_served  = read_served + 1;
        read_state   = 0;
      end
    end else begin
      read_wait = read_wait + 1;
      if (axi_rvalid && axi_rready) begin
        if (axi_rresp != 2'b00)
          fail($sformatf("axi: read of %h answered %0d", read_address, axi_rresp));
        axi_rready <= 1'b0;
        read_result = axi_rdata;
        read_served = read_served + 1;
        read_state  = 0;
      end else if (read_wait > 100) begin
        fail($sformatf("axi: no read data from %h", read_address));
        axi_rready <= 1'b0;
        read_result = '0;
        read_served = read_served + 1;
        read_state  = 0;
      end else if (read_delay > 0) begin
        read_delay = read_delay - 1;
      end else if (!axi_hold_responses) begin
        axi_rready <= 1'b1;
      end
    end
  end

  // no response valid at a clk_axi edge while rst_axi_n is low
  always @(posedge clk_axi) begin
    if (axi_valid_check && !rst_axi_n) begin
      if (axi_bvalid !== 1'b0)
        fail("axi: bvalid high at a clk_axi edge with rst_axi_n low");
      if (axi_rvalid !== 1'b0)
        fail("axi: rvalid high at a clk_axi edge with rst_axi_n low");
    end
  end

  // The top's constraints drop the hold check from rst_axi_n to bvalid and
  // rvalid because both done flops are already clear when the reset rises.
  // Each valid is checked a moment after every rise, to let the gating
  // settle, and then at every clk_axi edge until its channel takes a
  // request. Each breach is reported once a reset.
  always @(posedge rst_axi_n) begin
    axi_read_quiet   = 1'b1;
    axi_write_quiet  = 1'b1;
    axi_address_seen = 1'b0;
    axi_data_seen    = 1'b0;
    #(period_ns * 0.1);
    if (axi_bvalid !== 1'b0) begin
      fail("axi: bvalid high as rst_axi_n rises");
      axi_write_quiet = 1'b0;
    end
    if (axi_rvalid !== 1'b0) begin
      fail("axi: rvalid high as rst_axi_n rises");
      axi_read_quiet = 1'b0;
    end
  end

  always @(posedge clk_axi) begin
    if (rst_axi_n) begin
      if (axi_write_quiet && axi_bvalid !== 1'b0) begin
        fail("axi: bvalid high after the AXI reset before any write was taken");
        axi_write_quiet = 1'b0;
      end
      if (axi_read_quiet && axi_rvalid !== 1'b0) begin
        fail("axi: rvalid high after the AXI reset before any read was taken");
        axi_read_quiet = 1'b0;
      end

      // the write response may follow once both halves are taken
      if (axi_awvalid && axi_awready)
        axi_address_seen = 1'b1;
      if (axi_wvalid && axi_wready)
        axi_data_seen = 1'b1;
      if (axi_address_seen && axi_data_seen)
        axi_write_quiet = 1'b0;
      if (axi_arvalid && axi_arready)
        axi_read_quiet = 1'b0;
    end
  end

  task automatic axi_post_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_posted  = write_posted + 1;
  endtask

  task automatic axi_post_read(input logic [11:0] address);
    read_address = address;
    read_posted  = read_posted + 1;
  endtask

  task automatic axi_wait;
    while (write_served != write_posted || read_served != read_posted)
      @(posedge clk_axi);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    axi_post_write(address, data, strobe);
    axi_wait();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_post_read(address);
    axi_wait();
    data = read_result;
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("axi: %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  function automatic logic [11:0] counter_address(input int slice, input int event_number);
    return ADDRESS_COUNT + 12'(16 * slice + 4 * event_number);
  endfunction

  function automatic string event_name(input int event_number);
    case (event_number)
      EVENT_HIT:        return "hit";
      EVENT_MISS:       return "miss";
      EVENT_INDEX_MISS: return "index miss";
      default:          return "bundle";
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Sequence helpers
  // ---------------------------------------------------------------
  function automatic logic [33:0] l2_line_of(input logic [39:0] va);
    int entry;
    entry = find_page(va[39:16]);
    return {page_words[entry][47:24], va[15:6]};
  endfunction

  // record of the slice's given barrier, counting from 1
  function automatic int barrier_record(input int slice, input int number);
    int seen;
    seen = 0;
    for (int r = slice_first[slice]; r < slice_last[slice]; r++)
      if ((record_flags[r] & FLAG_BARRIER) != 0) begin
        seen = seen + 1;
        if (seen == number)
          return r;
      end
    return slice_first[slice];
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic release_barrier(input logic [7:0] slices);
    for (int s = 0; s < CORES; s++)
      if (slices[s])
        barrier_release[s] = barrier_release[s] + 1;
  endtask

  task automatic wait_parked(input logic [7:0] slices, input longint limit, input string step);
    bit     parked;
    longint start;
    wait_cycles(2);
    start = cycle;
    do begin
      @(posedge clk_core);
      parked = 1'b1;
      for (int s = 0; s < CORES; s++)
        if (slices[s] && !agent_parked[s])
          parked = 1'b0;
    end while (!parked && cycle - start < limit);
    if (!parked)
      for (int s = 0; s < CORES; s++)
        if (slices[s] && !agent_parked[s])
          fail($sformatf("core%0d: %s not finished after %0d cycles (%0d bundles, %0d requests)",
                         s, step, limit, agent_bundles[s], agent_requests[s]));
  endtask

  task automatic wait_armed(input logic [7:0] slices, input longint limit);
    bit     armed;
    longint start;
    start = cycle;
    do begin
      @(posedge clk_core);
      armed = 1'b1;
      for (int s = 0; s < CORES; s++)
        if (slices[s] && !agent_armed[s])
          armed = 1'b0;
    end while (!armed && cycle - start < limit);
    if (!armed)
      fail("cores: request credits not all back");
  endtask

  // quiet: every agent parked, no L2 answer owed, no bundle for a while
  task automatic wait_quiet(input longint limit);
    bit     quiet;
    longint start;
    longint last_bundle;
    start = cycle;
    last_bundle = cycle;
    do begin
      @(posedge clk_core);
      quiet = l2_outstanding == 0 && cycle - l2_last_activity > 40;
      for (int s = 0; s < CORES; s++) begin
        if (rsp_valid[s])
          last_bundle = cycle;
        if (!agent_parked[s])
          quiet = 1'b0;
      end
      if (cycle - last_bundle <= 40)
        quiet = 1'b0;
    end while (!quiet && cycle - start < limit);
    if (!quiet)
      fail($sformatf("traffic still running %0d cycles after the last step (%0d fills outstanding)",
                     limit, l2_outstanding));
  endtask

  task automatic wait_line_requests(input int slice, input int count, input longint limit);
    longint start;
    start = cycle;
    while (line_requests[slice] < count && cycle - start < limit)
      @(posedge clk_core);
    if (line_requests[slice] < count)
      fail($sformatf("l2: slice %0d sent %0d line requests, waited for %0d",
                     slice, line_requests[slice], count));
  endtask

  task automatic wait_translation_requests(input int slice, input int count, input longint limit);
    longint start;
    start = cycle;
    while (translation_requests[slice] < count && cycle - start < limit)
      @(posedge clk_core);
    if (translation_requests[slice] < count)
      fail($sformatf("l2: slice %0d sent %0d translation requests, waited for %0d",
                     slice, translation_requests[slice], count));
  endtask

  // core reset alone; the sequence runs its own step while it is held
  task automatic core_reset_begin;
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    wait_cycles(8);
    idle_check = 1'b1;
  endtask

  task automatic core_reset_end;
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_core_n = 1'b1;
    wait_cycles(3);
    idle_check = 1'b0;
  endtask

  // exact bundle and miss counts, hits at least one for each hit request
  task automatic check_counters;
    logic [31:0] value;
    for (int s = 0; s < CORES; s++) begin
      axi_read(counter_address(s, EVENT_BUNDLE), value);
      if (int'(value) != agent_bundles[s])
        fail($sformatf("slice %0d: bundle counter %0d, the core took %0d", s, value, agent_bundles[s]));
      axi_read(counter_address(s, EVENT_MISS), value);
      if (int'(value) != line_requests[s])
        fail($sformatf("slice %0d: miss counter %0d, the L2 saw %0d line requests",
                       s, value, line_requests[s]));
      axi_read(counter_address(s, EVENT_HIT), value);
      if (int'(value) < agent_hits[s])
        fail($sformatf("slice %0d: hit counter %0d below the %0d hit requests", s, value, agent_hits[s]));
      axi_read(counter_address(s, EVENT_INDEX_MISS), value);
      if (index_expected[s] >= 0 && int'(value) != index_expected[s])
        fail($sformatf("slice %0d: index-miss counter %0d, expected %0d",
                       s, value, index_expected[s]));
    end
  endtask

  // every core holds or has used its first request credit
  task automatic wait_first_credits(input longint limit);
    bit     credited;
    longint start;
    start = cycle;
    do begin
      @(posedge clk_core);
      credited = 1'b1;
      for (int s = 0; s < CORES; s++)
        if (agent_credits[s] == 0 && agent_requests[s] == 0)
          credited = 1'b0;
    end while (!credited && cycle - start < limit);
    if (!credited)
      fail("cores: no first request credit after the core reset");
  endtask

  task automatic hold_l2_answers(input bit hold);
    for (int s = 0; s < CORES; s++)
      l2_hold[s] = hold;
  endtask

  // No lookup can hit, no line fill can open and no bundle can leave before
  // a translation is installed, so every counter must read zero while the
  // L2 answers are held. The caller holds them from before the core reset
  // ends, with every slice enabled.
  task automatic check_counters_cleared(input string step);
    logic [31:0] value;
    wait_first_credits(200);
    for (int s = 0; s < CORES; s++)
      for (int k = 0; k < 4; k++) begin
        axi_read(counter_address(s, k), value);
        if (value != 32'd0)
          fail($sformatf("slice %0d: counter %0d (%s) reads %0d %s, expected 0",
                         s, k, event_name(k), value, step));
      end
  endtask

  // ---------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------

  // sustained hits on all slices after a warm-up pass
  task automatic run_workload;
    realtime window_start;
    realtime window_end;
    real    gbps;
    real    gbps_min;
    int     latency_min;
    int     latency_max;

    l2_latency_min = 2;
    l2_latency_max = 8;

    // the cold pass decodes every next line from its carried offset
    for (int s = 0; s < CORES; s++)
      index_expected[s] = 0;
    wait_parked(8'hFF, 8000, "warm-up pass");
    window_start = $realtime;
    release_barrier(8'hFF);
    wait_parked(8'hFF, 8000, "measured passes");
    window_end = $realtime;

    latency_min = 1 << 30;
    latency_max = 0;
    gbps_min    = 1.0e9;
    for (int s = 0; s < CORES; s++) begin
      $display("FIGURE hit_latency_s%0d %0d", s, agent_latency_max[s]);
      if (agent_latency_min[s] < latency_min)
        latency_min = agent_latency_min[s];
      if (agent_latency_max[s] > latency_max)
        latency_max = agent_latency_max[s];
      gbps = agent_rate_cycles[s] == 0 ? 0.0
             : real'(agent_rate_bundles[s]) * 128.0 / (real'(agent_rate_cycles[s]) * period_ns);
      $display("slice %0d: %0d hit requests, %0d bundles in %0d cycles, %0.2f Gb/s",
               s, agent_hits[s], agent_rate_bundles[s], agent_rate_cycles[s], gbps);
      if (gbps < gbps_min)
        gbps_min = gbps;
      if (agent_hits[s] == 0 || agent_rate_bundles[s] == 0)
        fail($sformatf("slice %0d: no sustained hits measured", s));
    end
    $display("FIGURE hit_latency_max %0d", latency_max);
    $display("FIGURE hit_latency_min %0d", latency_min);
    $display("FIGURE hit_gbps_min %0.2f", gbps_min);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
  endtask

  // all slices miss at once through the arbiter, ready held low at first
  task automatic run_misses;
    l2_latency_min  = 0;
    l2_latency_max  = 60;
    l2_beat_gap_max = 6;
    l2_ready_chance = 70;
    wait_armed(8'hFF, 200);
    l2_ready_low_until = cycle + 80;
    release_barrier(8'hFF);
    wait_cycles(600);
    l2_ready_low_until = cycle + 50;
    wait_parked(8'hFF, 8000, "miss streams");

    // one fill for the line that a next-line fill and a demand miss share
    for (int s = 2; s < 4; s++) begin
      logic [33:0] line;
      line = l2_line_of(record_address[slice_first[s] + 1]);
      if (line_fetch_count(s, line) != 1)
        fail($sformatf("slice %0d: line %h filled %0d times", s, line, line_fetch_count(s, line)));
    end
  endtask

  // first bundles at many offsets, line and page ends
  task automatic run_redirect;
    wait_parked(8'hFF, 8000, "warm-up pass");
    release_barrier(8'hFF);
    wait_parked(8'hFF, 8000, "redirects");
  endtask

  // fills land during sustained hits, victims requested during replacement
  task automatic run_install;
    l2_latency_min = 4;
    l2_latency_max = 12;
    wait_parked(8'hFF, 8000, "install steps");
  endtask

  task automatic run_victim;
    l2_latency_min = 2;
    l2_latency_max = 10;
    wait_parked(8'hFF, 8000, "victim steps");
  endtask

  task automatic run_faults;
    l2_latency_min  = 0;
    l2_latency_max  = 20;
    l2_ready_chance = 80;
    wait_parked(8'hFF, 8000, "fault streams");
  endtask

  // slices 0-3 hold a line fill, 4-5 a translation, 6-7 a running stream
  task automatic run_invalidate;
    int lines_before        [CORES];
    int translations_before [CORES];

    wait_parked(8'hFF, 8000, "warm-up pass");
    for (int s = 0; s < 6; s++)
      l2_hold[s] = 1'b1;
    for (int s = 0; s < CORES; s++) begin
      lines_before[s]        = line_requests[s];
      translations_before[s] = translation_requests[s];
    end
    release_barrier(8'hFF);
    for (int s = 0; s < 4; s++)
      wait_line_requests(s, lines_before[s] + 1, 400);
    for (int s = 4; s < 6; s++)
      wait_translation_requests(s, translations_before[s] + 1, 400);
    wait_cycles(10);

    memory_generation = 1;
    mark_invalidated(8'h0F);
    axi_write(ADDRESS_INVAL, 32'h0000_000F);
    mark_invalidated(8'h30);
    axi_write(ADDRESS_INVAL, 32'h0000_0030);
    mark_invalidated(8'hC0);
    axi_write(ADDRESS_INVAL, 32'h0000_00C0);
    wait_cycles(10);

    // new requests meet the marked buffers still open
    wait_parked(8'hFF, 2000, "streams across the invalidation");
    release_barrier(8'hFF);
    wait_cycles(30);
    for (int s = 0; s < 6; s++)
      l2_hold[s] = 1'b0;
    wait_parked(8'hFF, 8000, "requests after the invalidation");
    release_barrier(8'hFF);
    wait_parked(8'hFF, 8000, "hits after the invalidation");

    // every held line, translation and running line fetched again
    for (int s = 0; s < CORES; s++) begin
      logic [39:0] va;
      va = record_address[barrier_record(s, 1)];
      if (s < 4 && line_fetch_count(s, l2_line_of(va)) < 2)
        fail($sformatf("slice %0d: line %h not fetched again after the invalidation", s, l2_line_of(va)));
      if (s >= 4 && s < 6 && page_fetch_count(s, va[39:16]) < 2)
        fail($sformatf("slice %0d: page %h not translated again after the invalidation", s, va[39:16]));
      va = record_address[slice_first[s]];
      if (s >= 6 && line_fetch_count(s, l2_line_of(va)) < 2)
        fail($sformatf("slice %0d: line %h not fetched again after the invalidation", s, l2_line_of(va)));
    end

    // invalidation while cold streams install their lines
    for (int s = 0; s < CORES; s++)
      lines_before[s] = line_requests[s];
    release_barrier(8'hFF);
    for (int s = 0; s < CORES; s++)
      wait_line_requests(s, lines_before[s] + 3, 400);
    mark_invalidated(8'hFF);
    axi_write(ADDRESS_INVAL, 32'h0000_00FF);
    wait_parked(8'hFF, 8000, "cold streams across the invalidation");
    release_barrier(8'hFF);
    wait_parked(8'hFF, 8000, "cold streams after the invalidation");

    // invalidation at a sweep of points across the install of a cold line
    for (int step = 0; step < INVALIDATE_POINTS; step++) begin
      for (int s = 0; s < CORES; s++)
        lines_before[s] = line_requests[s];
      release_barrier(8'hFF);
      for (int s = 0; s < CORES; s++)
        wait_line_requests(s, lines_before[s] + 1, 400);
      wait_cycles(3 * step);
      mark_invalidated(8'hFF);
      axi_write(ADDRESS_INVAL, 32'h0000_00FF);
      wait_parked(8'hFF, 2000, "cold line across the invalidation");
      release_barrier(8'hFF);
      wait_parked(8'hFF, 2000, "cold line after the invalidation");
    end
  endtask

  // response credits at 8 and at zero, L2 credits at zero
  task automatic run_credits;
    wait_cycles(30);
    if (l2_credits != L2_CREDITS)
      fail($sformatf("l2: %0d response credits after reset, expected %0d", l2_credits, L2_CREDITS));
    wait_armed(8'hFF, 200);

    // a ninth credit is not counted
    for (int s = 0; s < CORES; s++) begin
      credit_hold[s]   = 1'b1;
      extra_credits[s] = extra_credits[s] + 1;
    end
    wait_cycles(4);
    release_barrier(8'hFF);
    wait_cycles(400);
    for (int s = 0; s < CORES; s++)
      if (agent_held[s] != RESPONSE_SLOTS)
        fail($sformatf("core%0d: %0d bundles with credits withheld, expected %0d",
                       s, agent_held[s], RESPONSE_SLOTS));

    // slow return, then zero again in mid-stream
    credit_chance = 20;
    for (int s = 0; s < CORES; s++)
      credit_hold[s] = 1'b0;
    wait_cycles(150);
    for (int s = 0; s < CORES; s++)
      credit_hold[s] = 1'b1;
    wait_cycles(120);
    for (int s = 0; s < CORES; s++)
      if (agent_held[s] > RESPONSE_SLOTS)
        fail($sformatf("core%0d: %0d bundles held", s, agent_held[s]));
    credit_chance = 100;
    for (int s = 0; s < CORES; s++)
      credit_hold[s] = 1'b0;
    wait_parked(8'hFF, 8000, "credit streams");

    // L2 credits at zero: every beat answered at once
    l2_latency_min  = 0;
    l2_latency_max  = 0;
    l2_beat_gap_max = 0;
    l2_ready_chance = 100;
    wait_armed(8'hFF, 400);
    release_barrier(8'hFF);
    wait_parked(8'hFF, 8000, "cold streams");
  endtask

  // core reset alone in mid-traffic
  task automatic run_core_reset;
    l2_latency_min = 0;
    l2_latency_max = 30;
    wait_cycles(350);
    core_reset_begin();
    wait_cycles(10);
    axi_expect(counter_address(0, EVENT_BUNDLE), 32'd0);
    axi_write(counter_address(1, EVENT_HIT), 32'h55AA_55AA);
    axi_expect(counter_address(1, EVENT_HIT), 32'd0);
    axi_expect(ADDRESS_STATUS, 32'd0, 32'h0000_0001);
    axi_expect(ADDRESS_ID, ID_VALUE);
    release_barrier(8'hFF);
    hold_l2_answers(1'b1);
    core_reset_end();
    check_counters_cleared("after the core reset in mid-traffic");
    hold_l2_answers(1'b0);

    wait_parked(8'hFF, 8000, "streams after the core reset");
    for (int s = 0; s < CORES; s++)
      if (agent_credit_wait[s] != 0)
        fail($sformatf("core%0d: first request %0d cycles after its credit", s, agent_credit_wait[s]));
    axi_expect(ADDRESS_STATUS, 32'd1, 32'h0000_0001);
  endtask

  // AXI reset alone in mid-traffic
  task automatic run_axi_reset;
    int line_base      [CORES];
    int bundles_before [CORES];

    axi_write(ADDRESS_INVAL, 32'h0000_00FF);
    release_barrier(8'hFF);
    wait_parked(8'hFF, 8000, "warm-up pass");
    axi_write(ADDRESS_CONTROL, 32'h0000_00FE);
    axi_expect(ADDRESS_CONTROL, 32'h0000_00FE);
    for (int s = 0; s < CORES; s++)
      line_base[s] = line_requests[s];

    release_barrier(8'hFE);
    wait_cycles(150);
    @(posedge clk_axi);
    #(period_ns * 0.4);
    rst_axi_n = 1'b0;
    for (int s = 0; s < CORES; s++)
      bundles_before[s] = agent_bundles[s];
    repeat (16) @(posedge clk_axi);
    for (int s = 1; s < CORES; s++)
      if (agent_bundles[s] - bundles_before[s] < 16)
        fail($sformatf("slice %0d: %0d bundles during the AXI reset", s,
                       agent_bundles[s] - bundles_before[s]));

    // write and read posted in the reset, so both start in its first cycle
    axi_post_write(ADDRESS_INVAL, 32'h0000_0000);
    axi_post_read(ADDRESS_ID);
    #(period_ns * 0.6);
    rst_axi_n = 1'b1;
    axi_wait();
    if (read_result != ID_VALUE)
      fail($sformatf("axi: ID reads %h after the AXI reset", read_result));
    axi_expect(ADDRESS_CONTROL, 32'h0000_00FF);
    axi_expect(ADDRESS_STATUS, 32'd1, 32'h0000_0001);

    wait_parked(8'hFE, 8000, "streams across the AXI reset");
    for (int s = 1; s < CORES; s++)
      if (line_requests[s] != line_base[s])
        fail($sformatf("slice %0d: %0d line fills during hits after the AXI reset",
                       s, line_requests[s] - line_base[s]));
    release_barrier(8'hFF);
    wait_parked(8'hFF, 8000, "streams after the AXI reset");
  endtask

  // registers, enables, strobes and counters
  logic [11:0] unmapped_addresses [6];
  logic [31:0] counts_saved       [4 * CORES];

  task automatic run_registers;
    logic [31:0] value;
    logic [31:0] saved;

    axi_expect(ADDRESS_ID, ID_VALUE);
    axi_expect(ADDRESS_CONTROL, 32'h0000_00FF);
    axi_read(ADDRESS_STATUS, value);
    if (value[0] != 1'b1 || value[31:11] != '0 || value[7:1] != '0)
      fail($sformatf("axi: STATUS reads %h", value));

    // byte strobes
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FF5A, 4'b0001);
    axi_expect(ADDRESS_CONTROL, 32'h0000_005A);
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FF00, 4'b1110);
    axi_expect(ADDRESS_CONTROL, 32'h0000_005A);
    axi_write(ADDRESS_CONTROL, 32'h0000_00FF, 4'b0000);
    axi_expect(ADDRESS_CONTROL, 32'h0000_005A);
    axi_write(ADDRESS_CONTROL, 32'h0000_00FF, 4'b0001);
    axi_expect(ADDRESS_CONTROL, 32'h0000_00FF);

    // unmapped addresses
    unmapped_addresses = '{12'h010, 12'h0FC, 12'h180, 12'h200, 12'h7FC, 12'hFFC};
    foreach (unmapped_addresses[i]) begin
      axi_write(unmapped_addresses[i], 32'hFFFF_FFFF);
      axi_expect(unmapped_addresses[i], 32'd0);
    end
    axi_expect(ADDRESS_ID, ID_VALUE);
    axi_expect(ADDRESS_CONTROL, 32'h0000_00FF);

    release_barrier(8'hFF);
    wait_parked(8'hFF, 8000, "enabled streams");

    // slices 4-7 disabled answer with one fault bundle
    axi_write(ADDRESS_CONTROL, 32'h0000_000F);
    wait_cycles(8);
    release_barrier(8'hFF);
    wait_parked(8'hFF, 8000, "streams with slices 4-7 disabled");
    axi_write(ADDRESS_CONTROL, 32'h0000_00FF);
    wait_cycles(8);
    release_barrier(8'hFF);
    wait_parked(8'hFF, 8000, "streams re-enabled");

    // write and read in the same cycle
    axi_post_write(ADDRESS_CONTROL, 32'h0000_00FF);
    axi_post_read(ADDRESS_ID);
    axi_wait();
    if (read_result != ID_VALUE)
      fail($sformatf("axi: ID reads %h beside a write", read_result));

    // counter writes and strobes on an idle slice
    wait_quiet(4000);
    axi_read(counter_address(7, EVENT_BUNDLE), saved);
    axi_write(counter_address(7, EVENT_BUNDLE), 32'h1234_5678);
    axi_expect(counter_address(7, EVENT_BUNDLE), 32'h1234_5678);
    axi_write(counter_address(7, EVENT_BUNDLE), 32'hAABB_CCDD, 4'b0101);
    axi_expect(counter_address(7, EVENT_BUNDLE), 32'h12BB_56DD);
    axi_write(counter_address(7, EVENT_BUNDLE), saved);
    axi_expect(counter_address(7, EVENT_BUNDLE), saved);

    // every counter loads only its own address
    for (int s = 0; s < CORES; s++)
      for (int k = 0; k < 4; k++)
        axi_read(counter_address(s, k), counts_saved[4 * s + k]);
    for (int s = 0; s < CORES; s++)
      for (int k = 0; k < 4; k++)
        axi_write(counter_address(s, k), 32'hC0DE_0000 | 32'(16 * s + 4 * k));
    for (int s = 0; s < CORES; s++)
      for (int k = 0; k < 4; k++)
        axi_expect(counter_address(s, k), 32'hC0DE_0000 | 32'(16 * s + 4 * k));
    for (int s = 0; s < CORES; s++)
      for (int k = 0; k < 4; k++)
        axi_write(counter_address(s, k), counts_saved[4 * s + k]);
  endtask

  // fall-through into a line first filled for a branch
  task automatic run_index;
    l2_latency_min = 2;
    l2_latency_max = 16;
    for (int s = 0; s < CORES; s++)
      index_expected[s] = (s < 4 ? 1 : 2) + HALTED_POINTS + REPAIR_POINTS;
    wait_parked(8'hFF, 8000, "index streams");

    // Each step uses up the response credits on a filler stream, then
    // sends the next request and returns the credits after a delay. The L2
    // takes every request at once and sends both beats back to back, so
    // the delay alone sets the timing.
    memory_generation = 1;
    l2_ready_chance   = 100;
    l2_beat_gap_max   = 0;
    for (int step = 0; step <= HALTED_POINTS; step++) begin
      for (int s = 0; s < CORES; s++)
        credit_hold[s] = 1'b1;
      release_barrier(8'hFF);
      wait_parked(8'hFF, 2000, "filler stream");
      release_barrier(8'hFF);
      wait_cycles(step < HALTED_POINTS ? HALTED_DELAY + step : 300);
      for (int s = 0; s < CORES; s++)
        credit_hold[s] = 1'b0;
      wait_parked(8'hFF, 2000, "stream after the credits came back");
    end

    // index miss in a line filled with an empty entry while its next line fills
    release_barrier(8'hFF);
    wait_parked(8'hFF, 4000, "repair streams");
  endtask

  // Each slice's first request takes two buffers, for L+1 and its next
  // line, and a request to another cold line takes the third. The last
  // request misses on L with no buffer free while its lookup of L+1 has
  // missed as well.
  task automatic run_fill_once;
    logic [33:0] line;
    int          record;

    l2_latency_min  = 4;
    l2_latency_max  = 4;
    l2_beat_gap_max = 0;
    l2_ready_chance = 100;
    wait_parked(8'hFF, 2000, "primer streams");
    wait_quiet(2000);
    release_barrier(8'hFF);
    wait_parked(8'hFF, 8000, "streams into L");
    wait_quiet(4000);

    // L+1 and L filled once each
    for (int s = 0; s < CORES; s++) begin
      record = barrier_record(s, 1);
      line = l2_line_of(record_address[record]);
      if (line_fetch_count(s, line) != 1)
        fail($sformatf("slice %0d: line %h filled %0d times", s, line, line_fetch_count(s, line)));
      line = l2_line_of(record_address[record + 2]);
      if (line_fetch_count(s, line) != 1)
        fail($sformatf("slice %0d: line %h filled %0d times", s, line, line_fetch_count(s, line)));
    end
  endtask

  // Each slice opens a page that has no translation, then requests another
  // line of it after a gap swept across the arrival and install of the
  // translation answer. Every page is translated once.
  task automatic run_translation;
    logic [23:0] vpn;

    l2_latency_min  = 4;
    l2_latency_max  = 4;
    l2_beat_gap_max = 0;
    l2_ready_chance = 100;
    wait_parked(8'hFF, 12000, "translation steps");
    for (int s = 0; s < CORES; s++)
      for (int r = slice_first[s]; r < slice_last[s]; r++)
        if (record_take[r] == 0) begin
          vpn = record_address[r][39:16];
          if (page_fetch_count(s, vpn) != 1)
            fail($sformatf("slice %0d: page %h translated %0d times", s, vpn, page_fetch_count(s, vpn)));
        end
  endtask

  // Write and read responses are held by the master when the AXI reset
  // falls, half the steps after a rising edge of clk_axi and half after a
  // falling one. The cache keeps running throughout.
  task automatic run_axi_responses;
    bit held;
    int kind;

    for (int step = 0; step < 6; step++) begin
      kind = step % 3;
      axi_hold_responses = 1'b1;
      if (kind != 2)
        axi_post_write(ADDRESS_INVAL, 32'h0000_0000);
      if (kind != 1)
        axi_post_read(ADDRESS_ID);
      held = 1'b0;
      for (int count = 0; count < 40 && !held; count++) begin
        @(posedge clk_axi);
        held = (kind == 2 || axi_bvalid) && (kind == 1 || axi_rvalid);
      end
      if (!held)
        fail($sformatf("axi: step %0d: responses not valid before the AXI reset", step));

      if (step < 3)
        @(posedge clk_axi);
      else
        @(negedge clk_axi);
      #(period_ns * 0.4);
      axi_cut_allowed = 1'b1;
      rst_axi_n       = 1'b0;
      repeat (4) @(posedge clk_axi);
      #(period_ns * 0.6);
      rst_axi_n          = 1'b1;
      axi_hold_responses = 1'b0;
      @(posedge clk_axi);
      axi_cut_allowed = 1'b0;

      axi_expect(ADDRESS_ID, ID_VALUE);
      axi_expect(ADDRESS_CONTROL, 32'h0000_00FF);
    end
    wait_parked(8'hFF, 8000, "streams across the AXI resets");
  endtask

  // ---------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------
  initial begin
    logic [31:0] value;

    error_count        = 0;
    cycle              = 0;
    rst_core_n         = 1'b0;
    rst_axi_n          = 1'b0;
    idle_check         = 1'b0;
    credit_chance      = 100;
    l2_latency_min     = 4;
    l2_latency_max     = 24;
    l2_beat_gap_max    = 3;
    l2_ready_chance    = 90;
    l2_ready_low_until = 0;
    l2_last_activity   = 0;
    memory_generation  = 0;
    fill_buffers       = 4;
    for (int s = 0; s < CORES; s++) begin
      credit_hold[s]     = 1'b0;
      barrier_release[s] = 0;
      extra_credits[s]   = 0;
      l2_hold[s]         = 1'b0;
      index_expected[s]  = -1;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("run %s, clk_core %0.3f ns, seed %0d", test_name, period_ns, seed);

    load_case();

    // registers usable while the core domain is still in reset
    wait_cycles(6);
    @(posedge clk_axi);
    #(period_ns * 0.3);
    rst_axi_n       = 1'b1;
    axi_valid_check = 1'b1;
    wait_cycles(6);
    axi_expect(ADDRESS_ID, ID_VALUE);
    axi_read(ADDRESS_STATUS, value);
    if (value[0] != 1'b0)
      fail("axi: STATUS shows the core domain out of reset during its reset");
    fill_buffers = int'(value[10:8]);
    if (fill_buffers < 1 || fill_buffers > 4) begin
      fail($sformatf("axi: STATUS gives %0d fill buffers", fill_buffers));
      fill_buffers = 4;
    end
    $display("FILL_BUFFERS %0d", fill_buffers);
    @(posedge clk_core);
    #(period_ns * 0.3);
    hold_l2_answers(1'b1);
    rst_core_n = 1'b1;
    wait_cycles(4);
    check_counters_cleared("after the first core reset");
    hold_l2_answers(1'b0);

    if (test_name == "workload")
      run_workload();
    else if (test_name == "misses")
      run_misses();
    else if (test_name == "redirect")
      run_redirect();
    else if (test_name == "install")
      run_install();
    else if (test_name == "victim")
      run_victim();
    else if (test_name == "faults")
      run_faults();
    else if (test_name == "invalidate")
      run_invalidate();
    else if (test_name == "credits")
      run_credits();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "axi_reset")
      run_axi_reset();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "index")
      run_index();
    else if (test_name == "fill_once")
      run_fill_once();
    else if (test_name == "translation")
      run_translation();
    else if (test_name == "axi_responses")
      run_axi_responses();
    else
      fail($sformatf("no run named %s", test_name));

    // closing checks
    wait_quiet(4000);
    for (int s = 0; s < CORES; s++)
      $display("slice %0d: %0d requests, %0d bundles, %0d hit requests, %0d line and %0d translation fills",
               s, agent_requests[s], agent_bundles[s], agent_hits[s], line_requests[s],
               translation_requests[s]);
    if (l2_credits != L2_CREDITS)
      fail($sformatf("l2: %0d response credits held at the end, expected %0d", l2_credits, L2_CREDITS));
    for (int s = 0; s < CORES; s++)
      if (agent_credits[s] != 1)
        fail($sformatf("core%0d: no request credit at the end", s));
    check_counters();

    finish_run();
  end

  task automatic finish_run;
    $display("%0d cycles, %0d errors", cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------
  always @(posedge clk_core) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog at %0d cycles", cycle));
      finish_run();
    end
  end

endmodule
