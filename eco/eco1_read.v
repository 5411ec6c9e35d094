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

    // A pending carry is added, as for every counter read. Each counter
    // gets its own adder ahead of the address select, so that the address
    // passes two gates and no carry chain.
    wire [15:0] ion_upper      = ion_high + {15'd0, ion_carry};
    wire [15:0] electron_upper = electron_high + {15'd0, electron_carry};
    wire [31:0] value          = ion ? {ion_upper, ion_low} : {electron_upper, electron_low};

    assign rdata_next = (start & selected) ? value : rdata_d;
    assign error_next = selected ? 1'b0 : error_d;

endmodule
