//------------------------------------------------------------------------------
// kdl_ahb.v : AHB-Lite slave and hclk half of register crossing
//------------------------------------------------------------------------------
module kdl_ahb (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        test_mode,

    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output reg  [31:0] hrdata,

    input  wire        core_rst_n,

    output reg         req,
    output reg  [11:0] req_addr,
    output reg         req_write,
    output reg  [31:0] req_wdata,
    input  wire        ack,
    input  wire        ack_error,
    input  wire [31:0] ack_rdata,
    input  wire        map_toggle
);

    //--------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------
    wire hrst_n;
    wire core_alive_async;
    wire core_alive;

    kdl_reset_sync u_hrst (
        .clk         (hclk),
        .async_rst_n (hresetn),
        .test_mode   (test_mode),
        .rst_n       (hrst_n)
    );

    // The copy of the core reset asserts at once, so that a pulse shorter
    // than an hclk period is still seen. The second synchronizer gives the
    // state machine a view that changes on hclk edges only. It has no reset,
    // so that the view is already valid when hresetn is released.
    kdl_reset_sync u_core_copy (
        .clk         (hclk),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_alive_async)
    );

    kdl_sync #(
        .WIDTH (1)
    ) u_core_alive (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_alive_async),
        .q     (core_alive)
    );

    // The request flop is cleared at once by either reset, so that a request
    // that a short core reset cuts off is gone before the core leaves reset.
    // Only the flop itself and the core's request synchronizer read it.
    wire crossing_rst_n;

    kdl_reset_sync u_crossing_rst (
        .clk         (hclk),
        .async_rst_n (hresetn & core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (crossing_rst_n)
    );

    // The acknowledge synchronizer takes hresetn alone, so that ack_seen
    // changes on hclk edges only. The core reset drops ack in the core, and
    // the state machine sees that reset through core_alive.
    wire ack_seen;

    kdl_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    // The map write record changes once for each map write that a macro took
    wire map_toggle_seen;

    kdl_sync #(
        .WIDTH (1)
    ) u_toggle_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (map_toggle),
        .q     (map_toggle_seen)
    );

    //--------------------------------------------------------------------------
    // Transfer state
    //--------------------------------------------------------------------------
    // Encoded so that hresp and hreadyout come from the state bits, except
    // in the answer to an access that the core reset cut off. hresetn sets
    // READY from any state without passing OPEN's code, so the request and
    // its data load cannot pulse as the reset asserts.
    localparam [2:0] READY = 3'b010;
    localparam [2:0] OPEN  = 3'b001;
    localparam [2:0] WAIT  = 3'b000;
    localparam [2:0] ERR1  = 3'b100;
    localparam [2:0] ERR2  = 3'b110;

    reg  [2:0] state;
    reg        held;
    reg        held_refuse;

    wire transfer  = hsel & htrans[1] & hready & state[1];
    wire bad_shape = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
    wire bad_range = (haddr[15:12] >= 4'h3);
    wire refuse    = bad_shape | bad_range;

    //--------------------------------------------------------------------------
    // Transfer held over the reset release
    //--------------------------------------------------------------------------
    // hreadyout stays high through hresetn. An address phase taken in the two
    // cycles in which the synchronizer still holds the domain is kept in
    // held, and its data phase waits until the state machine starts it. held
    // is cleared by the pin itself, because it must take that address phase
    // before hrst_n releases. Its input is 0 at the release edge, since no
    // master starts a transfer before it has seen hresetn high.
    reg running;

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n)
            running <= 1'b0;
        else
            running <= 1'b1;
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn)
            held <= 1'b0;
        else
            held <= ~running & (held | transfer);
    end

    always @(posedge hclk) begin
        if (transfer & ~held)
            held_refuse <= refuse;
    end

    //--------------------------------------------------------------------------
    // Response
    //--------------------------------------------------------------------------
    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            state <= READY;
        end else begin
            case (state)
                // With the core in reset, the ERROR starts at once, so that it
                // takes one wait state like every refusal of the hclk side.
                READY, ERR2: begin
                    if (held)
                        state <= (held_refuse | ~core_alive) ? ERR1 : OPEN;
                    else if (transfer)
                        state <= (refuse | ~core_alive) ? ERR1 : OPEN;
                    else
                        state <= READY;
                end

                OPEN: begin
                    if (!core_alive)
                        state <= ERR1;
                    else if (!ack_seen)
                        state <= WAIT;
                end

                WAIT: begin
                    if (!core_alive)
                        state <= ERR1;
                    else if (ack_seen)
                        state <= ack_error ? ERR1 : READY;
                end

                ERR1: state <= ERR2;

                default: state <= READY;
            endcase
        end
    end

    //--------------------------------------------------------------------------
    // Answer to an access that the core reset cut off
    //--------------------------------------------------------------------------
    // The state machine ends such an access with ERROR through ERR1 and ERR2.
    // The answer holds the bus in those two cycles, in which the record of a
    // map write crosses: the last write moves it at most about 29 ns after
    // the core reset pin falls at ss, and the answer decides at least 48 ns
    // after it. Then the answer lets the machine's READY through as OKAY if
    // the record moved, or replays the two-cycle ERROR. The record is sampled
    // whenever no access is open.
    localparam [1:0] PASS    = 2'b00;
    localparam [1:0] CUT     = 2'b01;
    localparam [1:0] REPLAY1 = 2'b10;
    localparam [1:0] REPLAY2 = 2'b11;

    reg  [1:0] answer;
    reg        toggle_before;
    wire       written = map_toggle_seen ^ toggle_before;

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            answer        <= PASS;
            toggle_before <= 1'b0;
        end else begin
            case (answer)
                PASS:    if (~state[1] & ~state[2] & ~core_alive) answer <= CUT;
                CUT:     if (state[1]) answer <= written ? PASS : REPLAY1;
                REPLAY1: answer <= REPLAY2;
                default: answer <= PASS;
            endcase
            if (state[1])
                toggle_before <= map_toggle_seen;
        end
    end

    assign hreadyout = (answer == PASS) ? state[1] & ~held : answer[1] & answer[0];
    assign hresp     = (answer == PASS) ? state[2] : answer[1];

    //--------------------------------------------------------------------------
    // Request
    //--------------------------------------------------------------------------
    wire request_up   = (state == OPEN) & core_alive & ~ack_seen;
    wire request_down = (state == WAIT) & ack_seen;

    always @(posedge hclk or negedge crossing_rst_n) begin
        if (!crossing_rst_n)
            req <= 1'b0;
        else if (request_up)
            req <= 1'b1;
        else if (request_down)
            req <= 1'b0;
    end

    // Held fields have no reset, so that hresetn can never change them
    // under an access that the core is still taking in. The core half can
    // take a request up to its third edge after hresetn falls, while this
    // side is already in reset and READY, so the hresetn pin itself closes
    // the address load. The pin reaches the load ahead of the state, which it
    // sets only through the reset synchronizer and the state register.
    always @(posedge hclk) begin
        if (transfer & ~held & ~refuse & hresetn) begin
            req_addr  <= haddr[13:2];
            req_write <= hwrite;
        end
        if (request_up)
            req_wdata <= hwdata;
    end

    always @(posedge hclk) begin
        if ((state == WAIT) & core_alive & ack_seen & ~req_write)
            hrdata <= ack_rdata;
    end

endmodule
