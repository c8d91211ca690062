// ---------------------------------------------------------------
// lsic_install.v  Line install, index repair and predecode control
// ---------------------------------------------------------------
module lsic_install #(
  parameter FILL_BUFFERS = 2
) (
  input  wire                    clk_core,
  input  wire                    rst_core_n,
  input  wire                    scan_en,

  input  wire [FILL_BUFFERS-1:0] install_ready,
  input  wire [FILL_BUFFERS-1:0] buffer_marked,
  output reg  [1:0]              install_select,
  output wire [1:0]              install_odd,
  output wire                    install_close,
  input  wire [63:0]             install_lengths,
  input  wire [39:6]             install_pa,
  input  wire [39:6]             install_va,
  input  wire                    install_demand,
  input  wire [4:0]              install_offset,

  input  wire                    carry_valid,
  input  wire [39:6]             carry_line,
  input  wire [4:0]              carry_offset,

  input  wire [1:0]              slot_hit,
  input  wire [7:0]              slot0_location,
  input  wire [7:0]              slot1_location,

  output wire                    victim_request,
  output wire [5:0]              victim_set,
  output wire [3:0]              victim_exclude,
  input  wire                    victim_grant,
  input  wire [1:0]              victim_way,
  output wire                    tag_write_request,
  output wire [5:0]              tag_write_set,
  output wire [1:0]              tag_write_way,
  output wire [27:0]             tag_write_tag,
  input  wire                    tag_write_grant,

  output reg                     repair_lookup,
  output wire [39:6]             repair_line,
  input  wire                    repair_grant,
  input  wire                    result_valid,
  input  wire [1:0]              result_dest,
  input  wire                    result_line_hit,
  input  wire [1:0]              result_way,

  input  wire [3:0]              bank_read_busy,
  output wire [3:0]              bank_write,
  output wire [7:0]              bank_write_address,
  output wire [3:0]              repair_banks,
  output wire [7:0]              repair_address,
  input  wire [255:0]            pair_read_data,

  input  wire                    index_read_busy,
  output wire                    index_write,
  output wire [7:0]              index_write_address,
  output wire [63:0]             index_write_data,

  input  wire                    index_miss,
  input  wire [39:1]             index_miss_parcel_va,
  input  wire [39:1]             index_miss_restart_va,
  input  wire                    repair_abort,
  output reg                     restart_valid,
  output reg  [39:1]             restart_va
);

  localparam [1:0] OWNER_NONE    = 2'd0;
  localparam [1:0] OWNER_INSTALL = 2'd1;
  localparam [1:0] OWNER_REPAIR  = 2'd2;

  localparam [2:0] INSTALL_IDLE   = 3'd0;
  localparam [2:0] INSTALL_START  = 3'd1;
  localparam [2:0] INSTALL_VICTIM = 3'd2;
  localparam [2:0] INSTALL_WRITE  = 3'd3;
  localparam [2:0] INSTALL_TAG    = 3'd4;

  localparam [2:0] REPAIR_IDLE    = 3'd0;
  localparam [2:0] REPAIR_LOOKUP  = 3'd1;
  localparam [2:0] REPAIR_COMPARE = 3'd2;
  localparam [2:0] REPAIR_READ    = 3'd3;
  localparam [2:0] REPAIR_CAPTURE = 3'd4;
  localparam [2:0] REPAIR_DECODE  = 3'd5;
  localparam [2:0] REPAIR_WRITE   = 3'd6;
  localparam [2:0] REPAIR_RESTART = 3'd7;

  localparam [1:0] DEST_REPAIR = 2'd2;

  localparam SELECT_BITS = (FILL_BUFFERS > 2) ? 2 : 1;

  reg  [2:0]  install_state;
  reg  [2:0]  repair_state;
  reg  [1:0]  engine_owner;
  reg         engine_started;

  // ---------------------------------------------------------------
  // Predecode engine
  // ---------------------------------------------------------------
  wire [63:0] repair_lengths;
  integer     k;

  wire        install_marked = buffer_marked[install_select[SELECT_BITS-1:0]];
  wire        carry_hit      = carry_valid & (carry_line == install_va);
  wire        install_empty  = ~carry_hit & ~install_demand;
  wire [4:0]  install_entry  = carry_hit ? carry_offset : install_offset;

  reg  [39:1] repair_parcel;

  wire repair_engine_start  = (repair_state == REPAIR_DECODE) & (engine_owner == OWNER_NONE) & ~repair_abort;
  // A buffer can fall back to waiting for its carried offset after it was
  // selected, when an index miss withdraws the offset. The selection is
  // then dropped, so that another buffer can be installed meanwhile.
  wire install_waiting      = ~install_ready[install_select[SELECT_BITS-1:0]];
  wire install_engine_start = (install_state == INSTALL_START) & (engine_owner == OWNER_NONE)
                            & ~repair_engine_start & ~install_marked & ~install_waiting;

  wire        engine_start  = repair_engine_start | install_engine_start;
  wire        engine_empty  = install_engine_start & install_empty;
  wire [4:0]  engine_entry  = repair_engine_start ? repair_parcel[5:1] : install_entry;
  wire [63:0] engine_length = (engine_owner == OWNER_REPAIR) ? repair_lengths : install_lengths;
  wire        engine_busy;
  wire [31:0] engine_start_mask;
  wire [31:0] engine_known_mask;

  lsic_predecode u_predecode (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .start        (engine_start),
    .start_empty  (engine_empty),
    .entry_offset (engine_entry),
    .lengths      (engine_length),
    .busy         (engine_busy),
    .start_mask   (engine_start_mask),
    .known_mask   (engine_known_mask)
  );

  // The walk is over once the engine has started and is no longer busy.
  wire engine_done = engine_started & ~engine_busy;

  // ---------------------------------------------------------------
  // Install sequence
  // ---------------------------------------------------------------
  reg  [3:0]  chunk_written;
  reg  [1:0]  install_way;
  reg  [1:0]  ready_index;
  integer     b;

  always @(*) begin
    ready_index = 2'd0;
    for (b = FILL_BUFFERS - 1; b >= 0; b = b - 1) begin
      if (install_ready[b])
        ready_index = b[1:0];
    end
  end

  wire install_abort  = (install_state != INSTALL_IDLE) & install_marked;

  // Each bank pair has one write bus, so a cycle writes at most one bank
  // of a pair: the even one when it is free, else the odd one.
  wire [3:0] bank_free  = (install_state == INSTALL_WRITE) ? (~chunk_written & ~bank_read_busy) : 4'd0;
  wire [3:0] write_now  = {bank_free[3] & ~bank_free[2], bank_free[2], bank_free[1] & ~bank_free[0], bank_free[0]};
  wire       writes_done = &(chunk_written | write_now);
  wire       repair_writing;

  assign victim_request     = (install_state == INSTALL_VICTIM) & ~install_marked;
  assign victim_set         = install_pa[11:6];
  assign bank_write         = install_marked ? 4'd0 : write_now;
  assign bank_write_address = {install_way, install_pa[11:6]};
  assign install_odd        = {write_now[3], write_now[1]};

  assign tag_write_request  = (install_state == INSTALL_TAG) & ~install_marked & engine_done
                            & (engine_owner == OWNER_INSTALL) & ~index_read_busy;
  assign tag_write_set      = install_pa[11:6];
  assign tag_write_way      = install_way;
  assign tag_write_tag      = install_pa[39:12];

  wire install_finish = tag_write_request & tag_write_grant;

  assign install_close = install_abort | install_finish;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      install_state  <= INSTALL_IDLE;
      install_select <= 2'd0;
      install_way    <= 2'd0;
      chunk_written  <= 4'd0;
    end else if (install_close) begin
      install_state  <= INSTALL_IDLE;
    end else begin
      case (install_state)
        INSTALL_IDLE: begin
          if (|install_ready) begin
            install_select <= ready_index;
            install_state  <= INSTALL_START;
          end
        end
        INSTALL_START: begin
          if (install_engine_start)
            install_state <= INSTALL_VICTIM;
          else if (install_waiting)
            install_state <= INSTALL_IDLE;
        end
        INSTALL_VICTIM: begin
          chunk_written <= 4'd0;
          if (victim_grant) begin
            install_way   <= victim_way;
            install_state <= INSTALL_WRITE;
          end
        end
        INSTALL_WRITE: begin
          chunk_written <= chunk_written | write_now;
          if (writes_done)
            install_state <= INSTALL_TAG;
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Victim exclusions
  // ---------------------------------------------------------------
  reg  [1:0] repair_way;
  reg        repair_holds_line;

  wire [5:0] repair_set = repair_parcel[11:6];

  assign victim_exclude = ({4{slot_hit[0] & (slot0_location[5:0] == victim_set)}} & (4'b0001 << slot0_location[7:6]))
                        | ({4{slot_hit[1] & (slot1_location[5:0] == victim_set)}} & (4'b0001 << slot1_location[7:6]))
                        | ({4{repair_holds_line & (repair_set == victim_set)}} & (4'b0001 << repair_way));

  // ---------------------------------------------------------------
  // Index repair
  // ---------------------------------------------------------------
  reg  [39:1] repair_restart;
  reg         repair_read_even;
  reg         repair_read_odd;

  wire repair_same_line = index_miss_restart_va[39:6] == index_miss_parcel_va[39:6];

  assign repair_line    = repair_parcel[39:6];
  assign repair_address = {repair_way, repair_set};
  assign repair_banks   = {repair_read_odd, repair_read_even, repair_read_odd, repair_read_even};
  assign repair_writing = (repair_state == REPAIR_WRITE) & engine_done & (engine_owner == OWNER_REPAIR)
                        & ~index_read_busy & ~tag_write_request;

  always @(posedge clk_core) begin
    if (!rst_core_n || repair_abort) begin
      repair_state      <= REPAIR_IDLE;
      repair_lookup     <= 1'b0;
      repair_read_even  <= 1'b0;
      repair_read_odd   <= 1'b0;
      repair_holds_line <= 1'b0;
      restart_valid     <= 1'b0;
    end else begin
      restart_valid    <= 1'b0;
      repair_read_even <= 1'b0;
      repair_read_odd  <= 1'b0;
      case (repair_state)
        REPAIR_IDLE: begin
          if (index_miss) begin
            repair_lookup <= 1'b1;
            repair_state  <= REPAIR_LOOKUP;
          end
        end
        REPAIR_LOOKUP: begin
          if (repair_grant) begin
            repair_lookup <= 1'b0;
            repair_state  <= REPAIR_COMPARE;
          end
        end
        REPAIR_COMPARE: begin
          if (result_valid & (result_dest == DEST_REPAIR)) begin
            if (result_line_hit) begin
              repair_holds_line <= 1'b1;
              repair_read_even  <= 1'b1;
              repair_state      <= REPAIR_READ;
            end else begin
              repair_state      <= REPAIR_RESTART;
            end
          end
        end
        REPAIR_READ: begin
          repair_read_odd <= 1'b1;
          repair_state    <= REPAIR_CAPTURE;
        end
        REPAIR_CAPTURE: begin
          repair_state <= REPAIR_DECODE;
        end
        REPAIR_DECODE: begin
          if (repair_engine_start)
            repair_state <= REPAIR_WRITE;
        end
        REPAIR_WRITE: begin
          if (repair_writing) begin
            repair_holds_line <= 1'b0;
            repair_state      <= REPAIR_RESTART;
          end
        end
        default: begin
          restart_valid <= 1'b1;
          repair_state  <= REPAIR_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk_core) begin
    // Decode from the restart parcel when it lies in the same line, so the
    // restarted stream finds its own start in the new entry.
    if (index_miss && repair_state == REPAIR_IDLE) begin
      repair_parcel  <= repair_same_line ? index_miss_restart_va : index_miss_parcel_va;
      repair_restart <= index_miss_restart_va;
    end
    if (repair_state == REPAIR_COMPARE)
      repair_way <= result_way;
    if (repair_state == REPAIR_RESTART)
      restart_va <= repair_restart;
  end

  // Length fields of the line under repair
  // The pair buses carry chunks 0 and 2 in the cycle after the even read
  // and chunks 1 and 3 in the cycle after the odd read.
  reg  [31:0] bus_lengths;
  reg  [31:0] even_lengths;
  reg  [31:0] odd_lengths;
  reg         odd_on_bus;
  wire        even_lengths_clk;
  wire        odd_lengths_clk;

  always @(*) begin
    for (k = 0; k < 16; k = k + 1) begin
      bus_lengths[2*k +: 2] = pair_read_data[16*k +: 2];
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      odd_on_bus <= 1'b0;
    end else begin
      odd_on_bus <= repair_read_odd;
    end
  end

  lsic_clock_gate u_even_lengths_gate (
    .clk       (clk_core),
    .enable    (repair_read_odd),
    .scan_en   (scan_en),
    .gated_clk (even_lengths_clk)
  );

  lsic_clock_gate u_odd_lengths_gate (
    .clk       (clk_core),
    .enable    (odd_on_bus),
    .scan_en   (scan_en),
    .gated_clk (odd_lengths_clk)
  );

  always @(posedge even_lengths_clk) begin
    even_lengths <= bus_lengths;
  end

  always @(posedge odd_lengths_clk) begin
    odd_lengths <= bus_lengths;
  end

  assign repair_lengths = {odd_lengths[31:16], even_lengths[31:16], odd_lengths[15:0], even_lengths[15:0]};

  // ---------------------------------------------------------------
  // Engine ownership
  // ---------------------------------------------------------------
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      engine_owner   <= OWNER_NONE;
      engine_started <= 1'b0;
    end else if (repair_engine_start) begin
      engine_owner   <= OWNER_REPAIR;
      engine_started <= 1'b1;
    end else if (install_engine_start) begin
      engine_owner   <= OWNER_INSTALL;
      engine_started <= 1'b1;
    end else if ((engine_owner == OWNER_INSTALL && install_close)
              || (engine_owner == OWNER_REPAIR && (repair_writing || repair_abort))) begin
      engine_owner   <= OWNER_NONE;
      engine_started <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Index port
  // ---------------------------------------------------------------
  assign index_write         = install_finish | repair_writing;
  assign index_write_address = install_finish ? {install_way, install_pa[11:6]} : repair_address;
  assign index_write_data    = {engine_known_mask, engine_start_mask};

endmodule
