//------------------------------------------------------------------------------
// eco1_read.v : STALL_PASS read data ahead of the response registers
//------------------------------------------------------------------------------
module eco1_read (
    input  wire [11:0] req_addr,
    input  wire        start,
    input  wire [15:0] ion_low,
    input  wire [15:0] ion_high,
    input  wire        ion_carry,
    input  wire [15:0] electron_low,
    input  wire [15:0] electron_high,
    input  wire        electron_carry,
    input  wire [31:0] rdata_d,
    input  wire        error_d,
    output wire [31:0] rdata_next,
    output wire        error_next
);

    // STALL_PASS words of the two detectors
    wire ion      = (req_addr == 12'h08B);
    wire electron = (req_addr == 12'h09B);
    wire selected = ion | electron;

    wire [15:0] low   = ion ? ion_low : electron_low;
    wire [15:0] high  = ion ? ion_high : electron_high;
    wire        carry = ion ? ion_carry : electron_carry;

    // A pending carry is added, as for every counter read
    wire [31:0] value = {high + {15'd0, carry}, low};

    assign rdata_next = (start & selected) ? value : rdata_d;
    assign error_next = selected ? 1'b0 : error_d;

endmodule
