// ---------------------------------------------------------------
// lsic_axi_regs.v  AXI4-Lite register slave on clk_axi
// ---------------------------------------------------------------

module lsic_axi_regs (
    input  wire         clk_axi,
    input  wire         rst_axi_n,
    input  wire         reset_axi_n,

    // AXI4-Lite
    input  wire         axi_awvalid,
    output wire         axi_awready,
    // Registers are whole words, so the byte offset of an address is not read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         axi_wvalid,
    output wire         axi_wready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    output wire [1:0]   axi_bresp,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,

    // clk_core side
    input  wire         core_ready,
    input  wire [31:0]  read_count,
    output wire [4:0]   read_index,
    output wire [7:0]   control_enable,
    output wire         write_toggle,
    output wire [11:2]  write_address,
    output wire [31:0]  write_data,
    output wire [3:0]   write_strobe
);

    localparam [31:0] ID_VALUE     = 32'h4C534943;
    localparam [2:0]  FILL_BUFFERS = 3'd3;

    localparam [11:2] ID_ADDRESS      = 10'h000;
    localparam [11:2] CONTROL_ADDRESS = 10'h001;
    localparam [11:2] STATUS_ADDRESS  = 10'h003;
    localparam [11:7] COUNT_ADDRESS   = 5'b00010;

    // write channels
    reg         address_held;
    reg  [11:2] address;
    reg         data_held;
    reg  [31:0] data;
    reg  [3:0]  strobe;
    reg         write_done;
    wire        address_take;
    wire        data_take;
    wire        write_fire;

    assign axi_awready  = reset_axi_n & ~address_held & ~write_done;
    assign axi_wready   = reset_axi_n & ~data_held & ~write_done;
    assign address_take = axi_awvalid & axi_awready;
    assign data_take    = axi_wvalid & axi_wready;
    assign write_fire   = address_held & data_held;

    always @(posedge clk_axi) begin
        if (!reset_axi_n) begin
            address_held <= 1'b0;
            data_held    <= 1'b0;
            write_done   <= 1'b0;
        end else begin
            if (address_take)
                address_held <= 1'b1;
            else if (write_fire)
                address_held <= 1'b0;
            if (data_take)
                data_held <= 1'b1;
            else if (write_fire)
                data_held <= 1'b0;
            if (write_fire)
                write_done <= 1'b1;
            else if (axi_bready)
                write_done <= 1'b0;
        end
    end

    always @(posedge clk_axi) begin
        if (address_take)
            address <= axi_awaddr[11:2];
        if (data_take) begin
            data   <= axi_wdata;
            strobe <= axi_wstrb;
        end
    end

    // The reset pin itself holds both valids low, because the synchronized
    // reset reaches the done flops only two clk_axi edges after it falls.
    assign axi_bvalid = write_done & rst_axi_n;
    assign axi_bresp  = 2'b00;

    // CONTROL
    reg [7:0] control;

    always @(posedge clk_axi) begin
        if (!reset_axi_n)
            control <= 8'hFF;
        else if (write_fire && strobe[0] && address == CONTROL_ADDRESS)
            control <= data[7:0];
    end

    assign control_enable = control;

    // write toggle to clk_core
    // Every write flips the toggle, and clk_core decodes the held address.
    // The held address, data and strobes are the load value there. They stay
    // put long enough, because the next W and AW wait until B is taken.
    reg toggle;

    always @(posedge clk_axi) begin
        if (!reset_axi_n)
            toggle <= 1'b0;
        else if (write_fire)
            toggle <= ~toggle;
    end

    assign write_toggle  = toggle;
    assign write_address = address;
    assign write_data    = data;
    assign write_strobe  = strobe;

    // STATUS
    reg core_out_of_reset;

    always @(posedge clk_axi) begin
        if (!reset_axi_n)
            core_out_of_reset <= 1'b0;
        else
            core_out_of_reset <= core_ready;
    end

    // read channels
    reg         read_held;
    reg  [11:2] read_address;
    reg         read_done;
    reg  [31:0] read_data;
    reg  [31:0] read_value;
    wire        read_take;

    assign axi_arready = reset_axi_n & ~read_held & ~read_done;
    assign read_take   = axi_arvalid & axi_arready;

    always @(*) begin
        read_value = 32'h0;
        if (read_address == ID_ADDRESS)
            read_value = ID_VALUE;
        if (read_address == CONTROL_ADDRESS)
            read_value[7:0] = control;
        if (read_address == STATUS_ADDRESS) begin
            read_value[0]    = core_out_of_reset;
            read_value[10:8] = FILL_BUFFERS;
        end
        if (read_address[11:7] == COUNT_ADDRESS)
            read_value = read_count;
    end

    always @(posedge clk_axi) begin
        if (!reset_axi_n) begin
            read_held <= 1'b0;
            read_done <= 1'b0;
        end else begin
            if (read_take)
                read_held <= 1'b1;
            else
                read_held <= 1'b0;
            if (read_held)
                read_done <= 1'b1;
            else if (axi_rready)
                read_done <= 1'b0;
        end
    end

    always @(posedge clk_axi) begin
        if (read_take)
            read_address <= axi_araddr[11:2];
        if (read_held)
            read_data <= read_value;
    end

    assign read_index = read_address[6:2];
    assign axi_rvalid = read_done & rst_axi_n;
    assign axi_rdata  = read_data;
    assign axi_rresp  = 2'b00;

endmodule
