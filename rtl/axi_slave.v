// AXI4-Lite slave

module axi_slave (
    input  wire        clock,
    input  wire        reset,

    input  wire [15:0] s_axi_awaddr,
    input  wire [2:0]  s_axi_awprot,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire [2:0]  s_axi_arprot,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    output reg         access_valid,
    output reg         access_write,
    output reg  [15:0] access_address,
    output reg  [31:0] access_wdata,
    output reg  [3:0]  access_wstrb,
    input  wire        access_done,
    input  wire        access_error,
    input  wire [31:0] access_rdata
);

    localparam IDLE       = 3'd0;
    localparam TAKE_WRITE = 3'd1;
    localparam TAKE_READ  = 3'd2;
    localparam ACCESS     = 3'd3;
    localparam RESPOND    = 3'd4;

    localparam OKAY   = 2'b00;
    localparam SLVERR = 2'b10;

    reg [2:0] state;

    // The ready outputs are registered for the port budget, so they rise
    // in the cycle after the slave sees the valid inputs.
    always @(posedge clock) begin
        if (reset) begin
            state <= IDLE;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= OKAY;
            access_valid <= 1'b0;
            access_write <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (s_axi_awvalid & s_axi_wvalid) begin
                        s_axi_awready <= 1'b1;
                        s_axi_wready <= 1'b1;
                        state <= TAKE_WRITE;
                    end else if (s_axi_arvalid) begin
                        s_axi_arready <= 1'b1;
                        state <= TAKE_READ;
                    end
                end
                TAKE_WRITE: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready <= 1'b0;
                    if (s_axi_awvalid & s_axi_wvalid) begin
                        access_valid <= 1'b1;
                        access_write <= 1'b1;
                        state <= ACCESS;
                    end else begin
                        state <= IDLE;
                    end
                end
                TAKE_READ: begin
                    s_axi_arready <= 1'b0;
                    if (s_axi_arvalid) begin
                        access_valid <= 1'b1;
                        access_write <= 1'b0;
                        state <= ACCESS;
                    end else begin
                        state <= IDLE;
                    end
                end
                ACCESS: begin
                    if (access_done) begin
                        access_valid <= 1'b0;
                        state <= RESPOND;
                        if (access_write) begin
                            s_axi_bvalid <= 1'b1;
                            s_axi_bresp <= access_error ? SLVERR : OKAY;
                        end else begin
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp <= access_error ? SLVERR : OKAY;
                        end
                    end
                end
                default: begin
                    if (s_axi_bvalid & s_axi_bready) begin
                        s_axi_bvalid <= 1'b0;
                        state <= IDLE;
                    end
                    if (s_axi_rvalid & s_axi_rready) begin
                        s_axi_rvalid <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // capture the access at the address handshake
    always @(posedge clock) begin
        if (state == TAKE_WRITE) begin
            access_address <= s_axi_awaddr;
            access_wdata <= s_axi_wdata;
            access_wstrb <= s_axi_wstrb;
        end else if (state == TAKE_READ) begin
            access_address <= s_axi_araddr;
            access_wstrb <= 4'd0;
        end
    end

    // hold the read data until it is taken
    always @(posedge clock) begin
        if (reset)
            s_axi_rdata <= 32'd0;
        else if ((state == ACCESS) & access_done & ~access_write)
            s_axi_rdata <= access_rdata;
    end

endmodule
