//------------------------------------------------------------------------------
// kdl_map_ram.v : time-sum map memory wrapper, 256x32
//------------------------------------------------------------------------------

module kdl_map_ram (
    input  wire        scan_en,
    input  wire        clk0,
    input  wire        en0,
    input  wire        we0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        en1,
    input  wire [7:0]  addr1,
    output wire [31:0] dout1
);

    // Each port's clock runs in the cycles in which the port is selected and
    // in the cycle after, so that every access ends on an edge with csb high.
    // The macro's wordline and sense enables follow the low clock phase while
    // the select latched at the last edge is active, and must not be left on
    // by a clock that stops low.
    reg  en0_last;
    reg  en1_last;
    wire gclk0;
    wire gclk1;

    always @(posedge clk0) begin
        en0_last <= en0;
    end

    always @(posedge clk1) begin
        en1_last <= en1;
    end

    kdl_clock_gate u_gate0 (
        .clk     (clk0),
        .enable  (en0 | en0_last),
        .scan_en (scan_en),
        .gclk    (gclk0)
    );

    kdl_clock_gate u_gate1 (
        .clk     (clk1),
        .enable  (en1 | en1_last),
        .scan_en (scan_en),
        .gclk    (gclk1)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (gclk0),
        .csb0   (~en0),
        .web0   (~we0),
        .wmask0 (4'hF),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (gclk1),
        .csb1   (~en1),
        .addr1  (addr1),
        .dout1  (dout1)
    );

endmodule
