// ---------------------------------------------------------------
// lsic_top.v  Instruction cache top with spine, L2 port and registers
// ---------------------------------------------------------------

module lsic_top (
    // core 0 link
    input  wire          core0_req_valid,
    input  wire [39:0]   core0_req_addr,
    input  wire [5:0]    core0_req_tag,
    input  wire [1:0]    core0_req_seq,
    output wire          core0_req_credit,
    output wire          core0_rsp_valid,
    output wire [127:0]  core0_rsp_bundle,
    output wire [5:0]    core0_rsp_tag,
    output wire [1:0]    core0_rsp_seq,
    output wire [1:0]    core0_rsp_fault,
    input  wire          core0_rsp_credit,

    // core 1 link
    input  wire          core1_req_valid,
    input  wire [39:0]   core1_req_addr,
    input  wire [5:0]    core1_req_tag,
    input  wire [1:0]    core1_req_seq,
    output wire          core1_req_credit,
    output wire          core1_rsp_valid,
    output wire [127:0]  core1_rsp_bundle,
    output wire [5:0]    core1_rsp_tag,
    output wire [1:0]    core1_rsp_seq,
    output wire [1:0]    core1_rsp_fault,
    input  wire          core1_rsp_credit,

    // core 2 link
    input  wire          core2_req_valid,
    input  wire [39:0]   core2_req_addr,
    input  wire [5:0]    core2_req_tag,
    input  wire [1:0]    core2_req_seq,
    output wire          core2_req_credit,
    output wire          core2_rsp_valid,
    output wire [127:0]  core2_rsp_bundle,
    output wire [5:0]    core2_rsp_tag,
    output wire [1:0]    core2_rsp_seq,
    output wire [1:0]    core2_rsp_fault,
    input  wire          core2_rsp_credit,

    // core 3 link
    input  wire          core3_req_valid,
    input  wire [39:0]   core3_req_addr,
    input  wire [5:0]    core3_req_tag,
    input  wire [1:0]    core3_req_seq,
    output wire          core3_req_credit,
    output wire          core3_rsp_valid,
    output wire [127:0]  core3_rsp_bundle,
    output wire [5:0]    core3_rsp_tag,
    output wire [1:0]    core3_rsp_seq,
    output wire [1:0]    core3_rsp_fault,
    input  wire          core3_rsp_credit,

    // core 4 link
    input  wire          core4_req_valid,
    input  wire [39:0]   core4_req_addr,
    input  wire [5:0]    core4_req_tag,
    input  wire [1:0]    core4_req_seq,
    output wire          core4_req_credit,
    output wire          core4_rsp_valid,
    output wire [127:0]  core4_rsp_bundle,
    output wire [5:0]    core4_rsp_tag,
    output wire [1:0]    core4_rsp_seq,
    output wire [1:0]    core4_rsp_fault,
    input  wire          core4_rsp_credit,

    // core 5 link
    input  wire          core5_req_valid,
    input  wire [39:0]   core5_req_addr,
    input  wire [5:0]    core5_req_tag,
    input  wire [1:0]    core5_req_seq,
    output wire          core5_req_credit,
    output wire          core5_rsp_valid,
    output wire [127:0]  core5_rsp_bundle,
    output wire [5:0]    core5_rsp_tag,
    output wire [1:0]    core5_rsp_seq,
    output wire [1:0]    core5_rsp_fault,
    input  wire          core5_rsp_credit,

    // core 6 link
    input  wire          core6_req_valid,
    input  wire [39:0]   core6_req_addr,
    input  wire [5:0]    core6_req_tag,
    input  wire [1:0]    core6_req_seq,
    output wire          core6_req_credit,
    output wire          core6_rsp_valid,
    output wire [127:0]  core6_rsp_bundle,
    output wire [5:0]    core6_rsp_tag,
    output wire [1:0]    core6_rsp_seq,
    output wire [1:0]    core6_rsp_fault,
    input  wire          core6_rsp_credit,

    // core 7 link
    input  wire          core7_req_valid,
    input  wire [39:0]   core7_req_addr,
    input  wire [5:0]    core7_req_tag,
    input  wire [1:0]    core7_req_seq,
    output wire          core7_req_credit,
    output wire          core7_rsp_valid,
    output wire [127:0]  core7_rsp_bundle,
    output wire [5:0]    core7_rsp_tag,
    output wire [1:0]    core7_rsp_seq,
    output wire [1:0]    core7_rsp_fault,
    input  wire          core7_rsp_credit,

    // L2 fabric
    output wire          l2_req_valid,
    input  wire          l2_req_ready,
    output wire [33:0]   l2_req_addr,
    output wire          l2_req_kind,
    output wire [5:0]    l2_req_id,
    input  wire          l2_rsp_valid,
    input  wire [255:0]  l2_rsp_data,
    input  wire [5:0]    l2_rsp_id,
    input  wire          l2_rsp_beat,
    input  wire          l2_rsp_err,
    output wire          l2_rsp_credit,

    // AXI4-Lite registers
    input  wire          axi_awvalid,
    output wire          axi_awready,
    input  wire [11:0]   axi_awaddr,
    input  wire          axi_wvalid,
    output wire          axi_wready,
    input  wire [31:0]   axi_wdata,
    input  wire [3:0]    axi_wstrb,
    output wire          axi_bvalid,
    input  wire          axi_bready,
    output wire [1:0]    axi_bresp,
    input  wire          axi_arvalid,
    output wire          axi_arready,
    input  wire [11:0]   axi_araddr,
    output wire          axi_rvalid,
    input  wire          axi_rready,
    output wire [31:0]   axi_rdata,
    output wire [1:0]    axi_rresp,

    // clocks, resets and scan
    input  wire          clk_core,
    input  wire          clk_axi,
    input  wire          rst_core_n,
    input  wire          rst_axi_n,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [7:0]    scan_in,
    output wire [7:0]    scan_out
);

    // ---------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------

    wire reset_spine_n;
    wire reset_south_n;
    wire reset_axi_n;

    lsic_reset_ctrl u_reset (
        .clk_core      (clk_core),
        .clk_axi       (clk_axi),
        .rst_core_n    (rst_core_n),
        .rst_axi_n     (rst_axi_n),
        .reset_spine_n (reset_spine_n),
        .reset_south_n (reset_south_n),
        .reset_axi_n   (reset_axi_n)
    );

    // ---------------------------------------------------------------
    // North stations
    // ---------------------------------------------------------------

    wire [7:0]    spine_req_valid;
    wire [319:0]  spine_req_addr;
    wire [47:0]   spine_req_tag;
    wire [15:0]   spine_req_seq;
    wire [7:0]    spine_req_credit;
    wire [7:0]    spine_rsp_valid;
    wire [1023:0] spine_rsp_bundle;
    wire [47:0]   spine_rsp_tag;
    wire [15:0]   spine_rsp_seq;
    wire [15:0]   spine_rsp_fault;
    wire [7:0]    spine_rsp_credit;

    lsic_north_station u_north0 (
        .clk_core         (clk_core),
        .reset_spine_n    (reset_spine_n),
        .core_req_valid   (core0_req_valid),
        .core_req_addr    (core0_req_addr),
        .core_req_tag     (core0_req_tag),
        .core_req_seq     (core0_req_seq),
        .core_req_credit  (core0_req_credit),
        .core_rsp_valid   (core0_rsp_valid),
        .core_rsp_bundle  (core0_rsp_bundle),
        .core_rsp_tag     (core0_rsp_tag),
        .core_rsp_seq     (core0_rsp_seq),
        .core_rsp_fault   (core0_rsp_fault),
        .core_rsp_credit  (core0_rsp_credit),
        .spine_req_valid  (spine_req_valid[0]),
        .spine_req_addr   (spine_req_addr[39:0]),
        .spine_req_tag    (spine_req_tag[5:0]),
        .spine_req_seq    (spine_req_seq[1:0]),
        .spine_req_credit (spine_req_credit[0]),
        .spine_rsp_valid  (spine_rsp_valid[0]),
        .spine_rsp_bundle (spine_rsp_bundle[127:0]),
        .spine_rsp_tag    (spine_rsp_tag[5:0]),
        .spine_rsp_seq    (spine_rsp_seq[1:0]),
        .spine_rsp_fault  (spine_rsp_fault[1:0]),
        .spine_rsp_credit (spine_rsp_credit[0])
    );

    lsic_north_station u_north1 (
        .clk_core         (clk_core),
        .reset_spine_n    (reset_spine_n),
        .core_req_valid   (core1_req_valid),
        .core_req_addr    (core1_req_addr),
        .core_req_tag     (core1_req_tag),
        .core_req_seq     (core1_req_seq),
        .core_req_credit  (core1_req_credit),
        .core_rsp_valid   (core1_rsp_valid),
        .core_rsp_bundle  (core1_rsp_bundle),
        .core_rsp_tag     (core1_rsp_tag),
        .core_rsp_seq     (core1_rsp_seq),
        .core_rsp_fault   (core1_rsp_fault),
        .core_rsp_credit  (core1_rsp_credit),
        .spine_req_valid  (spine_req_valid[1]),
        .spine_req_addr   (spine_req_addr[79:40]),
        .spine_req_tag    (spine_req_tag[11:6]),
        .spine_req_seq    (spine_req_seq[3:2]),
        .spine_req_credit (spine_req_credit[1]),
        .spine_rsp_valid  (spine_rsp_valid[1]),
        .spine_rsp_bundle (spine_rsp_bundle[255:128]),
        .spine_rsp_tag    (spine_rsp_tag[11:6]),
        .spine_rsp_seq    (spine_rsp_seq[3:2]),
        .spine_rsp_fault  (spine_rsp_fault[3:2]),
        .spine_rsp_credit (spine_rsp_credit[1])
    );

    lsic_north_station u_north2 (
        .clk_core         (clk_core),
        .reset_spine_n    (reset_spine_n),
        .core_req_valid   (core2_req_valid),
        .core_req_addr    (core2_req_addr),
        .core_req_tag     (core2_req_tag),
        .core_req_seq     (core2_req_seq),
        .core_req_credit  (core2_req_credit),
        .core_rsp_valid   (core2_rsp_valid),
        .core_rsp_bundle  (core2_rsp_bundle),
        .core_rsp_tag     (core2_rsp_tag),
        .core_rsp_seq     (core2_rsp_seq),
        .core_rsp_fault   (core2_rsp_fault),
        .core_rsp_credit  (core2_rsp_credit),
        .spine_req_valid  (spine_req_valid[2]),
        .spine_req_addr   (spine_req_addr[119:80]),
        .spine_req_tag    (spine_req_tag[17:12]),
        .spine_req_seq    (spine_req_seq[5:4]),
        .spine_req_credit (spine_req_credit[2]),
        .spine_rsp_valid  (spine_rsp_valid[2]),
        .spine_rsp_bundle (spine_rsp_bundle[383:256]),
        .spine_rsp_tag    (spine_rsp_tag[17:12]),
        .spine_rsp_seq    (spine_rsp_seq[5:4]),
        .spine_rsp_fault  (spine_rsp_fault[5:4]),
        .spine_rsp_credit (spine_rsp_credit[2])
    );

    lsic_north_station u_north3 (
        .clk_core         (clk_core),
        .reset_spine_n    (reset_spine_n),
        .core_req_valid   (core3_req_valid),
        .core_req_addr    (core3_req_addr),
        .core_req_tag     (core3_req_tag),
        .core_req_seq     (core3_req_seq),
        .core_req_credit  (core3_req_credit),
        .core_rsp_valid   (core3_rsp_valid),
        .core_rsp_bundle  (core3_rsp_bundle),
        .core_rsp_tag     (core3_rsp_tag),
        .core_rsp_seq     (core3_rsp_seq),
        .core_rsp_fault   (core3_rsp_fault),
        .core_rsp_credit  (core3_rsp_credit),
        .spine_req_valid  (spine_req_valid[3]),
        .spine_req_addr   (spine_req_addr[159:120]),
        .spine_req_tag    (spine_req_tag[23:18]),
        .spine_req_seq    (spine_req_seq[7:6]),
        .spine_req_credit (spine_req_credit[3]),
        .spine_rsp_valid  (spine_rsp_valid[3]),
        .spine_rsp_bundle (spine_rsp_bundle[511:384]),
        .spine_rsp_tag    (spine_rsp_tag[23:18]),
        .spine_rsp_seq    (spine_rsp_seq[7:6]),
        .spine_rsp_fault  (spine_rsp_fault[7:6]),
        .spine_rsp_credit (spine_rsp_credit[3])
    );

    lsic_north_station u_north4 (
        .clk_core         (clk_core),
        .reset_spine_n    (reset_spine_n),
        .core_req_valid   (core4_req_valid),
        .core_req_addr    (core4_req_addr),
        .core_req_tag     (core4_req_tag),
        .core_req_seq     (core4_req_seq),
        .core_req_credit  (core4_req_credit),
        .core_rsp_valid   (core4_rsp_valid),
        .core_rsp_bundle  (core4_rsp_bundle),
        .core_rsp_tag     (core4_rsp_tag),
        .core_rsp_seq     (core4_rsp_seq),
        .core_rsp_fault   (core4_rsp_fault),
        .core_rsp_credit  (core4_rsp_credit),
        .spine_req_valid  (spine_req_valid[4]),
        .spine_req_addr   (spine_req_addr[199:160]),
        .spine_req_tag    (spine_req_tag[29:24]),
        .spine_req_seq    (spine_req_seq[9:8]),
        .spine_req_credit (spine_req_credit[4]),
        .spine_rsp_valid  (spine_rsp_valid[4]),
        .spine_rsp_bundle (spine_rsp_bundle[639:512]),
        .spine_rsp_tag    (spine_rsp_tag[29:24]),
        .spine_rsp_seq    (spine_rsp_seq[9:8]),
        .spine_rsp_fault  (spine_rsp_fault[9:8]),
        .spine_rsp_credit (spine_rsp_credit[4])
    );

    lsic_north_station u_north5 (
        .clk_core         (clk_core),
        .reset_spine_n    (reset_spine_n),
        .core_req_valid   (core5_req_valid),
        .core_req_addr    (core5_req_addr),
        .core_req_tag     (core5_req_tag),
        .core_req_seq     (core5_req_seq),
        .core_req_credit  (core5_req_credit),
        .core_rsp_valid   (core5_rsp_valid),
        .core_rsp_bundle  (core5_rsp_bundle),
        .core_rsp_tag     (core5_rsp_tag),
        .core_rsp_seq     (core5_rsp_seq),
        .core_rsp_fault   (core5_rsp_fault),
        .core_rsp_credit  (core5_rsp_credit),
        .spine_req_valid  (spine_req_valid[5]),
        .spine_req_addr   (spine_req_addr[239:200]),
        .spine_req_tag    (spine_req_tag[35:30]),
        .spine_req_seq    (spine_req_seq[11:10]),
        .spine_req_credit (spine_req_credit[5]),
        .spine_rsp_valid  (spine_rsp_valid[5]),
        .spine_rsp_bundle (spine_rsp_bundle[767:640]),
        .spine_rsp_tag    (spine_rsp_tag[35:30]),
        .spine_rsp_seq    (spine_rsp_seq[11:10]),
        .spine_rsp_fault  (spine_rsp_fault[11:10]),
        .spine_rsp_credit (spine_rsp_credit[5])
    );

    lsic_north_station u_north6 (
        .clk_core         (clk_core),
        .reset_spine_n    (reset_spine_n),
        .core_req_valid   (core6_req_valid),
        .core_req_addr    (core6_req_addr),
        .core_req_tag     (core6_req_tag),
        .core_req_seq     (core6_req_seq),
        .core_req_credit  (core6_req_credit),
        .core_rsp_valid   (core6_rsp_valid),
        .core_rsp_bundle  (core6_rsp_bundle),
        .core_rsp_tag     (core6_rsp_tag),
        .core_rsp_seq     (core6_rsp_seq),
        .core_rsp_fault   (core6_rsp_fault),
        .core_rsp_credit  (core6_rsp_credit),
        .spine_req_valid  (spine_req_valid[6]),
        .spine_req_addr   (spine_req_addr[279:240]),
        .spine_req_tag    (spine_req_tag[41:36]),
        .spine_req_seq    (spine_req_seq[13:12]),
        .spine_req_credit (spine_req_credit[6]),
        .spine_rsp_valid  (spine_rsp_valid[6]),
        .spine_rsp_bundle (spine_rsp_bundle[895:768]),
        .spine_rsp_tag    (spine_rsp_tag[41:36]),
        .spine_rsp_seq    (spine_rsp_seq[13:12]),
        .spine_rsp_fault  (spine_rsp_fault[13:12]),
        .spine_rsp_credit (spine_rsp_credit[6])
    );

    lsic_north_station u_north7 (
        .clk_core         (clk_core),
        .reset_spine_n    (reset_spine_n),
        .core_req_valid   (core7_req_valid),
        .core_req_addr    (core7_req_addr),
        .core_req_tag     (core7_req_tag),
        .core_req_seq     (core7_req_seq),
        .core_req_credit  (core7_req_credit),
        .core_rsp_valid   (core7_rsp_valid),
        .core_rsp_bundle  (core7_rsp_bundle),
        .core_rsp_tag     (core7_rsp_tag),
        .core_rsp_seq     (core7_rsp_seq),
        .core_rsp_fault   (core7_rsp_fault),
        .core_rsp_credit  (core7_rsp_credit),
        .spine_req_valid  (spine_req_valid[7]),
        .spine_req_addr   (spine_req_addr[319:280]),
        .spine_req_tag    (spine_req_tag[47:42]),
        .spine_req_seq    (spine_req_seq[15:14]),
        .spine_req_credit (spine_req_credit[7]),
        .spine_rsp_valid  (spine_rsp_valid[7]),
        .spine_rsp_bundle (spine_rsp_bundle[1023:896]),
        .spine_rsp_tag    (spine_rsp_tag[47:42]),
        .spine_rsp_seq    (spine_rsp_seq[15:14]),
        .spine_rsp_fault  (spine_rsp_fault[15:14]),
        .spine_rsp_credit (spine_rsp_credit[7])
    );

    // ---------------------------------------------------------------
    // Row stations
    // ---------------------------------------------------------------

    wire [3:0]    slice_reset_n;
    wire [7:0]    slice_req_valid;
    wire [319:0]  slice_req_addr;
    wire [47:0]   slice_req_tag;
    wire [15:0]   slice_req_seq;
    wire [7:0]    slice_req_credit;
    wire [7:0]    slice_rsp_valid;
    wire [1023:0] slice_rsp_bundle;
    wire [47:0]   slice_rsp_tag;
    wire [15:0]   slice_rsp_seq;
    wire [15:0]   slice_rsp_fault;
    wire [7:0]    slice_rsp_credit;
    wire [7:0]    slice_fill_req_valid;
    wire [7:0]    slice_fill_req_ready;
    wire [271:0]  slice_fill_req_addr;
    wire [7:0]    slice_fill_req_kind;
    wire [15:0]   slice_fill_req_buffer;
    wire [7:0]    request_valid;
    wire [271:0]  request_addr;
    wire [7:0]    request_kind;
    wire [15:0]   request_buffer;
    wire [7:0]    request_grant;
    wire [7:0]    fill_valid;
    wire [255:0]  fill_data;
    wire [1:0]    fill_buffer;
    wire          fill_kind;
    wire          fill_beat;
    wire          fill_error;
    wire [7:0]    slice_fill_rsp_valid;
    wire [1023:0] slice_fill_rsp_data;
    wire [7:0]    slice_fill_rsp_buffer;
    wire [3:0]    slice_fill_rsp_kind;
    wire [3:0]    slice_fill_rsp_beat;
    wire [3:0]    slice_fill_rsp_err;
    wire [7:0]    cfg_enable;
    wire [7:0]    cfg_invalidate;
    wire [7:0]    slice_cfg_enable;
    wire [7:0]    slice_cfg_invalidate;
    wire [31:0]   slice_event;
    wire [31:0]   spine_event;

    lsic_row_station u_row0 (
        .clk_core              (clk_core),
        .scan_en               (scan_en),
        .reset_spine_n         (reset_spine_n),
        .slice_reset_n         (slice_reset_n[0]),
        .spine_req_valid       (spine_req_valid[1:0]),
        .spine_req_addr        (spine_req_addr[79:0]),
        .spine_req_tag         (spine_req_tag[11:0]),
        .spine_req_seq         (spine_req_seq[3:0]),
        .spine_req_credit      (spine_req_credit[1:0]),
        .spine_rsp_valid       (spine_rsp_valid[1:0]),
        .spine_rsp_bundle      (spine_rsp_bundle[255:0]),
        .spine_rsp_tag         (spine_rsp_tag[11:0]),
        .spine_rsp_seq         (spine_rsp_seq[3:0]),
        .spine_rsp_fault       (spine_rsp_fault[3:0]),
        .spine_rsp_credit      (spine_rsp_credit[1:0]),
        .slice_req_valid       (slice_req_valid[1:0]),
        .slice_req_addr        (slice_req_addr[79:0]),
        .slice_req_tag         (slice_req_tag[11:0]),
        .slice_req_seq         (slice_req_seq[3:0]),
        .slice_req_credit      (slice_req_credit[1:0]),
        .slice_rsp_valid       (slice_rsp_valid[1:0]),
        .slice_rsp_bundle      (slice_rsp_bundle[255:0]),
        .slice_rsp_tag         (slice_rsp_tag[11:0]),
        .slice_rsp_seq         (slice_rsp_seq[3:0]),
        .slice_rsp_fault       (slice_rsp_fault[3:0]),
        .slice_rsp_credit      (slice_rsp_credit[1:0]),
        .slice_fill_req_valid  (slice_fill_req_valid[1:0]),
        .slice_fill_req_ready  (slice_fill_req_ready[1:0]),
        .slice_fill_req_addr   (slice_fill_req_addr[67:0]),
        .slice_fill_req_kind   (slice_fill_req_kind[1:0]),
        .slice_fill_req_buffer (slice_fill_req_buffer[3:0]),
        .request_valid         (request_valid[1:0]),
        .request_addr          (request_addr[67:0]),
        .request_kind          (request_kind[1:0]),
        .request_buffer        (request_buffer[3:0]),
        .request_grant         (request_grant[1:0]),
        .fill_valid            (fill_valid[1:0]),
        .fill_data             (fill_data),
        .fill_buffer           (fill_buffer),
        .fill_kind             (fill_kind),
        .fill_beat             (fill_beat),
        .fill_error            (fill_error),
        .slice_fill_rsp_valid  (slice_fill_rsp_valid[1:0]),
        .slice_fill_rsp_data   (slice_fill_rsp_data[255:0]),
        .slice_fill_rsp_buffer (slice_fill_rsp_buffer[1:0]),
        .slice_fill_rsp_kind   (slice_fill_rsp_kind[0]),
        .slice_fill_rsp_beat   (slice_fill_rsp_beat[0]),
        .slice_fill_rsp_err    (slice_fill_rsp_err[0]),
        .cfg_enable            (cfg_enable[1:0]),
        .cfg_invalidate        (cfg_invalidate[1:0]),
        .slice_cfg_enable      (slice_cfg_enable[1:0]),
        .slice_cfg_invalidate  (slice_cfg_invalidate[1:0]),
        .slice_event           (slice_event[7:0]),
        .spine_event           (spine_event[7:0])
    );

    lsic_row_station u_row1 (
        .clk_core              (clk_core),
        .scan_en               (scan_en),
        .reset_spine_n         (reset_spine_n),
        .slice_reset_n         (slice_reset_n[1]),
        .spine_req_valid       (spine_req_valid[3:2]),
        .spine_req_addr        (spine_req_addr[159:80]),
        .spine_req_tag         (spine_req_tag[23:12]),
        .spine_req_seq         (spine_req_seq[7:4]),
        .spine_req_credit      (spine_req_credit[3:2]),
        .spine_rsp_valid       (spine_rsp_valid[3:2]),
        .spine_rsp_bundle      (spine_rsp_bundle[511:256]),
        .spine_rsp_tag         (spine_rsp_tag[23:12]),
        .spine_rsp_seq         (spine_rsp_seq[7:4]),
        .spine_rsp_fault       (spine_rsp_fault[7:4]),
        .spine_rsp_credit      (spine_rsp_credit[3:2]),
        .slice_req_valid       (slice_req_valid[3:2]),
        .slice_req_addr        (slice_req_addr[159:80]),
        .slice_req_tag         (slice_req_tag[23:12]),
        .slice_req_seq         (slice_req_seq[7:4]),
        .slice_req_credit      (slice_req_credit[3:2]),
        .slice_rsp_valid       (slice_rsp_valid[3:2]),
        .slice_rsp_bundle      (slice_rsp_bundle[511:256]),
        .slice_rsp_tag         (slice_rsp_tag[23:12]),
        .slice_rsp_seq         (slice_rsp_seq[7:4]),
        .slice_rsp_fault       (slice_rsp_fault[7:4]),
        .slice_rsp_credit      (slice_rsp_credit[3:2]),
        .slice_fill_req_valid  (slice_fill_req_valid[3:2]),
        .slice_fill_req_ready  (slice_fill_req_ready[3:2]),
        .slice_fill_req_addr   (slice_fill_req_addr[135:68]),
        .slice_fill_req_kind   (slice_fill_req_kind[3:2]),
        .slice_fill_req_buffer (slice_fill_req_buffer[7:4]),
        .request_valid         (request_valid[3:2]),
        .request_addr          (request_addr[135:68]),
        .request_kind          (request_kind[3:2]),
        .request_buffer        (request_buffer[7:4]),
        .request_grant         (request_grant[3:2]),
        .fill_valid            (fill_valid[3:2]),
        .fill_data             (fill_data),
        .fill_buffer           (fill_buffer),
        .fill_kind             (fill_kind),
        .fill_beat             (fill_beat),
        .fill_error            (fill_error),
        .slice_fill_rsp_valid  (slice_fill_rsp_valid[3:2]),
        .slice_fill_rsp_data   (slice_fill_rsp_data[511:256]),
        .slice_fill_rsp_buffer (slice_fill_rsp_buffer[3:2]),
        .slice_fill_rsp_kind   (slice_fill_rsp_kind[1]),
        .slice_fill_rsp_beat   (slice_fill_rsp_beat[1]),
        .slice_fill_rsp_err    (slice_fill_rsp_err[1]),
        .cfg_enable            (cfg_enable[3:2]),
        .cfg_invalidate        (cfg_invalidate[3:2]),
        .slice_cfg_enable      (slice_cfg_enable[3:2]),
        .slice_cfg_invalidate  (slice_cfg_invalidate[3:2]),
        .slice_event           (slice_event[15:8]),
        .spine_event           (spine_event[15:8])
    );

    lsic_row_station u_row2 (
        .clk_core              (clk_core),
        .scan_en               (scan_en),
        .reset_spine_n         (reset_spine_n),
        .slice_reset_n         (slice_reset_n[2]),
        .spine_req_valid       (spine_req_valid[5:4]),
        .spine_req_addr        (spine_req_addr[239:160]),
        .spine_req_tag         (spine_req_tag[35:24]),
        .spine_req_seq         (spine_req_seq[11:8]),
        .spine_req_credit      (spine_req_credit[5:4]),
        .spine_rsp_valid       (spine_rsp_valid[5:4]),
        .spine_rsp_bundle      (spine_rsp_bundle[767:512]),
        .spine_rsp_tag         (spine_rsp_tag[35:24]),
        .spine_rsp_seq         (spine_rsp_seq[11:8]),
        .spine_rsp_fault       (spine_rsp_fault[11:8]),
        .spine_rsp_credit      (spine_rsp_credit[5:4]),
        .slice_req_valid       (slice_req_valid[5:4]),
        .slice_req_addr        (slice_req_addr[239:160]),
        .slice_req_tag         (slice_req_tag[35:24]),
        .slice_req_seq         (slice_req_seq[11:8]),
        .slice_req_credit      (slice_req_credit[5:4]),
        .slice_rsp_valid       (slice_rsp_valid[5:4]),
        .slice_rsp_bundle      (slice_rsp_bundle[767:512]),
        .slice_rsp_tag         (slice_rsp_tag[35:24]),
        .slice_rsp_seq         (slice_rsp_seq[11:8]),
        .slice_rsp_fault       (slice_rsp_fault[11:8]),
        .slice_rsp_credit      (slice_rsp_credit[5:4]),
        .slice_fill_req_valid  (slice_fill_req_valid[5:4]),
        .slice_fill_req_ready  (slice_fill_req_ready[5:4]),
        .slice_fill_req_addr   (slice_fill_req_addr[203:136]),
        .slice_fill_req_kind   (slice_fill_req_kind[5:4]),
        .slice_fill_req_buffer (slice_fill_req_buffer[11:8]),
        .request_valid         (request_valid[5:4]),
        .request_addr          (request_addr[203:136]),
        .request_kind          (request_kind[5:4]),
        .request_buffer        (request_buffer[11:8]),
        .request_grant         (request_grant[5:4]),
        .fill_valid            (fill_valid[5:4]),
        .fill_data             (fill_data),
        .fill_buffer           (fill_buffer),
        .fill_kind             (fill_kind),
        .fill_beat             (fill_beat),
        .fill_error            (fill_error),
        .slice_fill_rsp_valid  (slice_fill_rsp_valid[5:4]),
        .slice_fill_rsp_data   (slice_fill_rsp_data[767:512]),
        .slice_fill_rsp_buffer (slice_fill_rsp_buffer[5:4]),
        .slice_fill_rsp_kind   (slice_fill_rsp_kind[2]),
        .slice_fill_rsp_beat   (slice_fill_rsp_beat[2]),
        .slice_fill_rsp_err    (slice_fill_rsp_err[2]),
        .cfg_enable            (cfg_enable[5:4]),
        .cfg_invalidate        (cfg_invalidate[5:4]),
        .slice_cfg_enable      (slice_cfg_enable[5:4]),
        .slice_cfg_invalidate  (slice_cfg_invalidate[5:4]),
        .slice_event           (slice_event[23:16]),
        .spine_event           (spine_event[23:16])
    );

    lsic_row_station u_row3 (
        .clk_core              (clk_core),
        .scan_en               (scan_en),
        .reset_spine_n         (reset_spine_n),
        .slice_reset_n         (slice_reset_n[3]),
        .spine_req_valid       (spine_req_valid[7:6]),
        .spine_req_addr        (spine_req_addr[319:240]),
        .spine_req_tag         (spine_req_tag[47:36]),
        .spine_req_seq         (spine_req_seq[15:12]),
        .spine_req_credit      (spine_req_credit[7:6]),
        .spine_rsp_valid       (spine_rsp_valid[7:6]),
        .spine_rsp_bundle      (spine_rsp_bundle[1023:768]),
        .spine_rsp_tag         (spine_rsp_tag[47:36]),
        .spine_rsp_seq         (spine_rsp_seq[15:12]),
        .spine_rsp_fault       (spine_rsp_fault[15:12]),
        .spine_rsp_credit      (spine_rsp_credit[7:6]),
        .slice_req_valid       (slice_req_valid[7:6]),
        .slice_req_addr        (slice_req_addr[319:240]),
        .slice_req_tag         (slice_req_tag[47:36]),
        .slice_req_seq         (slice_req_seq[15:12]),
        .slice_req_credit      (slice_req_credit[7:6]),
        .slice_rsp_valid       (slice_rsp_valid[7:6]),
        .slice_rsp_bundle      (slice_rsp_bundle[1023:768]),
        .slice_rsp_tag         (slice_rsp_tag[47:36]),
        .slice_rsp_seq         (slice_rsp_seq[15:12]),
        .slice_rsp_fault       (slice_rsp_fault[15:12]),
        .slice_rsp_credit      (slice_rsp_credit[7:6]),
        .slice_fill_req_valid  (slice_fill_req_valid[7:6]),
        .slice_fill_req_ready  (slice_fill_req_ready[7:6]),
        .slice_fill_req_addr   (slice_fill_req_addr[271:204]),
        .slice_fill_req_kind   (slice_fill_req_kind[7:6]),
        .slice_fill_req_buffer (slice_fill_req_buffer[15:12]),
        .request_valid         (request_valid[7:6]),
        .request_addr          (request_addr[271:204]),
        .request_kind          (request_kind[7:6]),
        .request_buffer        (request_buffer[15:12]),
        .request_grant         (request_grant[7:6]),
        .fill_valid            (fill_valid[7:6]),
        .fill_data             (fill_data),
        .fill_buffer           (fill_buffer),
        .fill_kind             (fill_kind),
        .fill_beat             (fill_beat),
        .fill_error            (fill_error),
        .slice_fill_rsp_valid  (slice_fill_rsp_valid[7:6]),
        .slice_fill_rsp_data   (slice_fill_rsp_data[1023:768]),
        .slice_fill_rsp_buffer (slice_fill_rsp_buffer[7:6]),
        .slice_fill_rsp_kind   (slice_fill_rsp_kind[3]),
        .slice_fill_rsp_beat   (slice_fill_rsp_beat[3]),
        .slice_fill_rsp_err    (slice_fill_rsp_err[3]),
        .cfg_enable            (cfg_enable[7:6]),
        .cfg_invalidate        (cfg_invalidate[7:6]),
        .slice_cfg_enable      (slice_cfg_enable[7:6]),
        .slice_cfg_invalidate  (slice_cfg_invalidate[7:6]),
        .slice_event           (slice_event[31:24]),
        .spine_event           (spine_event[31:24])
    );

    // ---------------------------------------------------------------
    // Slices
    // ---------------------------------------------------------------

    wire [31:0] slice_scan_out;

    lsic_slice u_slice0 (
        .clk_core        (clk_core),
        .rst_core_n      (slice_reset_n[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_out[2:0], scan_in[0]}),
        .scan_out        (slice_scan_out[3:0]),
        .core_req_valid  (slice_req_valid[0]),
        .core_req_addr   (slice_req_addr[39:0]),
        .core_req_tag    (slice_req_tag[5:0]),
        .core_req_seq    (slice_req_seq[1:0]),
        .core_req_credit (slice_req_credit[0]),
        .core_rsp_valid  (slice_rsp_valid[0]),
        .core_rsp_bundle (slice_rsp_bundle[127:0]),
        .core_rsp_tag    (slice_rsp_tag[5:0]),
        .core_rsp_seq    (slice_rsp_seq[1:0]),
        .core_rsp_fault  (slice_rsp_fault[1:0]),
        .core_rsp_credit (slice_rsp_credit[0]),
        .fill_req_valid  (slice_fill_req_valid[0]),
        .fill_req_ready  (slice_fill_req_ready[0]),
        .fill_req_addr   (slice_fill_req_addr[33:0]),
        .fill_req_kind   (slice_fill_req_kind[0]),
        .fill_req_buffer (slice_fill_req_buffer[1:0]),
        .fill_rsp_valid  (slice_fill_rsp_valid[0]),
        .fill_rsp_data   (slice_fill_rsp_data[255:0]),
        .fill_rsp_buffer (slice_fill_rsp_buffer[1:0]),
        .fill_rsp_kind   (slice_fill_rsp_kind[0]),
        .fill_rsp_beat   (slice_fill_rsp_beat[0]),
        .fill_rsp_err    (slice_fill_rsp_err[0]),
        .cfg_enable      (slice_cfg_enable[0]),
        .cfg_invalidate  (slice_cfg_invalidate[0]),
        .evt_hit         (slice_event[0]),
        .evt_miss        (slice_event[1]),
        .evt_index_miss  (slice_event[2]),
        .evt_bundle      (slice_event[3])
    );

    lsic_slice u_slice1 (
        .clk_core        (clk_core),
        .rst_core_n      (slice_reset_n[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_out[6:4], scan_in[1]}),
        .scan_out        (slice_scan_out[7:4]),
        .core_req_valid  (slice_req_valid[1]),
        .core_req_addr   (slice_req_addr[79:40]),
        .core_req_tag    (slice_req_tag[11:6]),
        .core_req_seq    (slice_req_seq[3:2]),
        .core_req_credit (slice_req_credit[1]),
        .core_rsp_valid  (slice_rsp_valid[1]),
        .core_rsp_bundle (slice_rsp_bundle[255:128]),
        .core_rsp_tag    (slice_rsp_tag[11:6]),
        .core_rsp_seq    (slice_rsp_seq[3:2]),
        .core_rsp_fault  (slice_rsp_fault[3:2]),
        .core_rsp_credit (slice_rsp_credit[1]),
        .fill_req_valid  (slice_fill_req_valid[1]),
        .fill_req_ready  (slice_fill_req_ready[1]),
        .fill_req_addr   (slice_fill_req_addr[67:34]),
        .fill_req_kind   (slice_fill_req_kind[1]),
        .fill_req_buffer (slice_fill_req_buffer[3:2]),
        .fill_rsp_valid  (slice_fill_rsp_valid[1]),
        .fill_rsp_data   (slice_fill_rsp_data[255:0]),
        .fill_rsp_buffer (slice_fill_rsp_buffer[1:0]),
        .fill_rsp_kind   (slice_fill_rsp_kind[0]),
        .fill_rsp_beat   (slice_fill_rsp_beat[0]),
        .fill_rsp_err    (slice_fill_rsp_err[0]),
        .cfg_enable      (slice_cfg_enable[1]),
        .cfg_invalidate  (slice_cfg_invalidate[1]),
        .evt_hit         (slice_event[4]),
        .evt_miss        (slice_event[5]),
        .evt_index_miss  (slice_event[6]),
        .evt_bundle      (slice_event[7])
    );

    lsic_slice u_slice2 (
        .clk_core        (clk_core),
        .rst_core_n      (slice_reset_n[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_out[10:8], scan_in[2]}),
        .scan_out        (slice_scan_out[11:8]),
        .core_req_valid  (slice_req_valid[2]),
        .core_req_addr   (slice_req_addr[119:80]),
        .core_req_tag    (slice_req_tag[17:12]),
        .core_req_seq    (slice_req_seq[5:4]),
        .core_req_credit (slice_req_credit[2]),
        .core_rsp_valid  (slice_rsp_valid[2]),
        .core_rsp_bundle (slice_rsp_bundle[383:256]),
        .core_rsp_tag    (slice_rsp_tag[17:12]),
        .core_rsp_seq    (slice_rsp_seq[5:4]),
        .core_rsp_fault  (slice_rsp_fault[5:4]),
        .core_rsp_credit (slice_rsp_credit[2]),
        .fill_req_valid  (slice_fill_req_valid[2]),
        .fill_req_ready  (slice_fill_req_ready[2]),
        .fill_req_addr   (slice_fill_req_addr[101:68]),
        .fill_req_kind   (slice_fill_req_kind[2]),
        .fill_req_buffer (slice_fill_req_buffer[5:4]),
        .fill_rsp_valid  (slice_fill_rsp_valid[2]),
        .fill_rsp_data   (slice_fill_rsp_data[511:256]),
        .fill_rsp_buffer (slice_fill_rsp_buffer[3:2]),
        .fill_rsp_kind   (slice_fill_rsp_kind[1]),
        .fill_rsp_beat   (slice_fill_rsp_beat[1]),
        .fill_rsp_err    (slice_fill_rsp_err[1]),
        .cfg_enable      (slice_cfg_enable[2]),
        .cfg_invalidate  (slice_cfg_invalidate[2]),
        .evt_hit         (slice_event[8]),
        .evt_miss        (slice_event[9]),
        .evt_index_miss  (slice_event[10]),
        .evt_bundle      (slice_event[11])
    );

    lsic_slice u_slice3 (
        .clk_core        (clk_core),
        .rst_core_n      (slice_reset_n[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_out[14:12], scan_in[3]}),
        .scan_out        (slice_scan_out[15:12]),
        .core_req_valid  (slice_req_valid[3]),
        .core_req_addr   (slice_req_addr[159:120]),
        .core_req_tag    (slice_req_tag[23:18]),
        .core_req_seq    (slice_req_seq[7:6]),
        .core_req_credit (slice_req_credit[3]),
        .core_rsp_valid  (slice_rsp_valid[3]),
        .core_rsp_bundle (slice_rsp_bundle[511:384]),
        .core_rsp_tag    (slice_rsp_tag[23:18]),
        .core_rsp_seq    (slice_rsp_seq[7:6]),
        .core_rsp_fault  (slice_rsp_fault[7:6]),
        .core_rsp_credit (slice_rsp_credit[3]),
        .fill_req_valid  (slice_fill_req_valid[3]),
        .fill_req_ready  (slice_fill_req_ready[3]),
        .fill_req_addr   (slice_fill_req_addr[135:102]),
        .fill_req_kind   (slice_fill_req_kind[3]),
        .fill_req_buffer (slice_fill_req_buffer[7:6]),
        .fill_rsp_valid  (slice_fill_rsp_valid[3]),
        .fill_rsp_data   (slice_fill_rsp_data[511:256]),
        .fill_rsp_buffer (slice_fill_rsp_buffer[3:2]),
        .fill_rsp_kind   (slice_fill_rsp_kind[1]),
        .fill_rsp_beat   (slice_fill_rsp_beat[1]),
        .fill_rsp_err    (slice_fill_rsp_err[1]),
        .cfg_enable      (slice_cfg_enable[3]),
        .cfg_invalidate  (slice_cfg_invalidate[3]),
        .evt_hit         (slice_event[12]),
        .evt_miss        (slice_event[13]),
        .evt_index_miss  (slice_event[14]),
        .evt_bundle      (slice_event[15])
    );

    lsic_slice u_slice4 (
        .clk_core        (clk_core),
        .rst_core_n      (slice_reset_n[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_out[18:16], scan_in[4]}),
        .scan_out        (slice_scan_out[19:16]),
        .core_req_valid  (slice_req_valid[4]),
        .core_req_addr   (slice_req_addr[199:160]),
        .core_req_tag    (slice_req_tag[29:24]),
        .core_req_seq    (slice_req_seq[9:8]),
        .core_req_credit (slice_req_credit[4]),
        .core_rsp_valid  (slice_rsp_valid[4]),
        .core_rsp_bundle (slice_rsp_bundle[639:512]),
        .core_rsp_tag    (slice_rsp_tag[29:24]),
        .core_rsp_seq    (slice_rsp_seq[9:8]),
        .core_rsp_fault  (slice_rsp_fault[9:8]),
        .core_rsp_credit (slice_rsp_credit[4]),
        .fill_req_valid  (slice_fill_req_valid[4]),
        .fill_req_ready  (slice_fill_req_ready[4]),
        .fill_req_addr   (slice_fill_req_addr[169:136]),
        .fill_req_kind   (slice_fill_req_kind[4]),
        .fill_req_buffer (slice_fill_req_buffer[9:8]),
        .fill_rsp_valid  (slice_fill_rsp_valid[4]),
        .fill_rsp_data   (slice_fill_rsp_data[767:512]),
        .fill_rsp_buffer (slice_fill_rsp_buffer[5:4]),
        .fill_rsp_kind   (slice_fill_rsp_kind[2]),
        .fill_rsp_beat   (slice_fill_rsp_beat[2]),
        .fill_rsp_err    (slice_fill_rsp_err[2]),
        .cfg_enable      (slice_cfg_enable[4]),
        .cfg_invalidate  (slice_cfg_invalidate[4]),
        .evt_hit         (slice_event[16]),
        .evt_miss        (slice_event[17]),
        .evt_index_miss  (slice_event[18]),
        .evt_bundle      (slice_event[19])
    );

    lsic_slice u_slice5 (
        .clk_core        (clk_core),
        .rst_core_n      (slice_reset_n[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_out[22:20], scan_in[5]}),
        .scan_out        (slice_scan_out[23:20]),
        .core_req_valid  (slice_req_valid[5]),
        .core_req_addr   (slice_req_addr[239:200]),
        .core_req_tag    (slice_req_tag[35:30]),
        .core_req_seq    (slice_req_seq[11:10]),
        .core_req_credit (slice_req_credit[5]),
        .core_rsp_valid  (slice_rsp_valid[5]),
        .core_rsp_bundle (slice_rsp_bundle[767:640]),
        .core_rsp_tag    (slice_rsp_tag[35:30]),
        .core_rsp_seq    (slice_rsp_seq[11:10]),
        .core_rsp_fault  (slice_rsp_fault[11:10]),
        .core_rsp_credit (slice_rsp_credit[5]),
        .fill_req_valid  (slice_fill_req_valid[5]),
        .fill_req_ready  (slice_fill_req_ready[5]),
        .fill_req_addr   (slice_fill_req_addr[203:170]),
        .fill_req_kind   (slice_fill_req_kind[5]),
        .fill_req_buffer (slice_fill_req_buffer[11:10]),
        .fill_rsp_valid  (slice_fill_rsp_valid[5]),
        .fill_rsp_data   (slice_fill_rsp_data[767:512]),
        .fill_rsp_buffer (slice_fill_rsp_buffer[5:4]),
        .fill_rsp_kind   (slice_fill_rsp_kind[2]),
        .fill_rsp_beat   (slice_fill_rsp_beat[2]),
        .fill_rsp_err    (slice_fill_rsp_err[2]),
        .cfg_enable      (slice_cfg_enable[5]),
        .cfg_invalidate  (slice_cfg_invalidate[5]),
        .evt_hit         (slice_event[20]),
        .evt_miss        (slice_event[21]),
        .evt_index_miss  (slice_event[22]),
        .evt_bundle      (slice_event[23])
    );

    lsic_slice u_slice6 (
        .clk_core        (clk_core),
        .rst_core_n      (slice_reset_n[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_out[26:24], scan_in[6]}),
        .scan_out        (slice_scan_out[27:24]),
        .core_req_valid  (slice_req_valid[6]),
        .core_req_addr   (slice_req_addr[279:240]),
        .core_req_tag    (slice_req_tag[41:36]),
        .core_req_seq    (slice_req_seq[13:12]),
        .core_req_credit (slice_req_credit[6]),
        .core_rsp_valid  (slice_rsp_valid[6]),
        .core_rsp_bundle (slice_rsp_bundle[895:768]),
        .core_rsp_tag    (slice_rsp_tag[41:36]),
        .core_rsp_seq    (slice_rsp_seq[13:12]),
        .core_rsp_fault  (slice_rsp_fault[13:12]),
        .core_rsp_credit (slice_rsp_credit[6]),
        .fill_req_valid  (slice_fill_req_valid[6]),
        .fill_req_ready  (slice_fill_req_ready[6]),
        .fill_req_addr   (slice_fill_req_addr[237:204]),
        .fill_req_kind   (slice_fill_req_kind[6]),
        .fill_req_buffer (slice_fill_req_buffer[13:12]),
        .fill_rsp_valid  (slice_fill_rsp_valid[6]),
        .fill_rsp_data   (slice_fill_rsp_data[1023:768]),
        .fill_rsp_buffer (slice_fill_rsp_buffer[7:6]),
        .fill_rsp_kind   (slice_fill_rsp_kind[3]),
        .fill_rsp_beat   (slice_fill_rsp_beat[3]),
        .fill_rsp_err    (slice_fill_rsp_err[3]),
        .cfg_enable      (slice_cfg_enable[6]),
        .cfg_invalidate  (slice_cfg_invalidate[6]),
        .evt_hit         (slice_event[24]),
        .evt_miss        (slice_event[25]),
        .evt_index_miss  (slice_event[26]),
        .evt_bundle      (slice_event[27])
    );

    lsic_slice u_slice7 (
        .clk_core        (clk_core),
        .rst_core_n      (slice_reset_n[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_out[30:28], scan_in[7]}),
        .scan_out        (slice_scan_out[31:28]),
        .core_req_valid  (slice_req_valid[7]),
        .core_req_addr   (slice_req_addr[319:280]),
        .core_req_tag    (slice_req_tag[47:42]),
        .core_req_seq    (slice_req_seq[15:14]),
        .core_req_credit (slice_req_credit[7]),
        .core_rsp_valid  (slice_rsp_valid[7]),
        .core_rsp_bundle (slice_rsp_bundle[1023:896]),
        .core_rsp_tag    (slice_rsp_tag[47:42]),
        .core_rsp_seq    (slice_rsp_seq[15:14]),
        .core_rsp_fault  (slice_rsp_fault[15:14]),
        .core_rsp_credit (slice_rsp_credit[7]),
        .fill_req_valid  (slice_fill_req_valid[7]),
        .fill_req_ready  (slice_fill_req_ready[7]),
        .fill_req_addr   (slice_fill_req_addr[271:238]),
        .fill_req_kind   (slice_fill_req_kind[7]),
        .fill_req_buffer (slice_fill_req_buffer[15:14]),
        .fill_rsp_valid  (slice_fill_rsp_valid[7]),
        .fill_rsp_data   (slice_fill_rsp_data[1023:768]),
        .fill_rsp_buffer (slice_fill_rsp_buffer[7:6]),
        .fill_rsp_kind   (slice_fill_rsp_kind[3]),
        .fill_rsp_beat   (slice_fill_rsp_beat[3]),
        .fill_rsp_err    (slice_fill_rsp_err[3]),
        .cfg_enable      (slice_cfg_enable[7]),
        .cfg_invalidate  (slice_cfg_invalidate[7]),
        .evt_hit         (slice_event[28]),
        .evt_miss        (slice_event[29]),
        .evt_index_miss  (slice_event[30]),
        .evt_bundle      (slice_event[31])
    );

    // chain ends
    assign scan_out = {slice_scan_out[31], slice_scan_out[27], slice_scan_out[23], slice_scan_out[19],
                       slice_scan_out[15], slice_scan_out[11], slice_scan_out[7],  slice_scan_out[3]};

    // ---------------------------------------------------------------
    // Fill arbiter and L2 port
    // ---------------------------------------------------------------

    wire        push_space;
    wire        push_valid;
    wire [33:0] push_addr;
    wire [5:0]  push_id;

    lsic_fill_arbiter u_arbiter (
        .clk_core       (clk_core),
        .reset_south_n  (reset_south_n),
        .request_valid  (request_valid),
        .request_addr   (request_addr),
        .request_kind   (request_kind),
        .request_buffer (request_buffer),
        .request_grant  (request_grant),
        .push_space     (push_space),
        .push_valid     (push_valid),
        .push_addr      (push_addr),
        .push_id        (push_id)
    );

    lsic_l2_port u_l2_port (
        .clk_core      (clk_core),
        .scan_en       (scan_en),
        .reset_south_n (reset_south_n),
        .push_valid    (push_valid),
        .push_addr     (push_addr),
        .push_id       (push_id),
        .push_space    (push_space),
        .l2_req_valid  (l2_req_valid),
        .l2_req_ready  (l2_req_ready),
        .l2_req_addr   (l2_req_addr),
        .l2_req_kind   (l2_req_kind),
        .l2_req_id     (l2_req_id),
        .l2_rsp_valid  (l2_rsp_valid),
        .l2_rsp_data   (l2_rsp_data),
        .l2_rsp_id     (l2_rsp_id),
        .l2_rsp_beat   (l2_rsp_beat),
        .l2_rsp_err    (l2_rsp_err),
        .l2_rsp_credit (l2_rsp_credit),
        .fill_valid    (fill_valid),
        .fill_data     (fill_data),
        .fill_buffer   (fill_buffer),
        .fill_kind     (fill_kind),
        .fill_beat     (fill_beat),
        .fill_error    (fill_error)
    );

    // ---------------------------------------------------------------
    // Registers and event counters
    // ---------------------------------------------------------------

    wire [31:0] read_count;
    wire [4:0]  read_index;
    wire [7:0]  control_enable;
    wire        write_toggle;
    wire [11:2] write_address;
    wire [31:0] write_data;
    wire [3:0]  write_strobe;
    wire        count_write;

    lsic_axi_regs u_axi_regs (
        .clk_axi        (clk_axi),
        .rst_axi_n      (rst_axi_n),
        .reset_axi_n    (reset_axi_n),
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
        .core_ready     (reset_south_n),
        .read_count     (read_count),
        .read_index     (read_index),
        .control_enable (control_enable),
        .write_toggle   (write_toggle),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_strobe   (write_strobe)
    );

    lsic_control_crossing u_control (
        .clk_core       (clk_core),
        .reset_south_n  (reset_south_n),
        .reset_axi_n    (reset_axi_n),
        .control_enable (control_enable),
        .write_toggle   (write_toggle),
        .write_address  (write_address),
        .write_data     (write_data[7:0]),
        .write_strobe   (write_strobe[0]),
        .cfg_enable     (cfg_enable),
        .cfg_invalidate (cfg_invalidate),
        .count_write    (count_write)
    );

    lsic_event_counters u_counters (
        .clk_core      (clk_core),
        .reset_south_n (reset_south_n),
        .spine_event   (spine_event),
        .count_write   (count_write),
        .count_index   (write_address[6:2]),
        .write_data    (write_data),
        .write_strobe  (write_strobe),
        .read_index    (read_index),
        .read_count    (read_count)
    );

endmodule
