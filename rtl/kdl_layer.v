//------------------------------------------------------------------------------
// kdl_layer.v : candidate halves, pair search and time-sum map
//------------------------------------------------------------------------------

module kdl_layer #(
    parameter DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        map_rst_n,
    input  wire        scan_en,
    input  wire [3:0]  cfg_shift,
    input  wire [9:0]  cfg_offset,

    input  wire        cand_we,
    input  wire        cand_half,
    input  wire        cand_end_sel,
    input  wire [2:0]  cand_index,
    input  wire [15:0] cand_value,

    input  wire        start,
    input  wire        start_half,
    input  wire [3:0]  n1,
    input  wire [3:0]  n2,
    input  wire        take,

    input  wire        resc_req,
    input  wire [7:0]  resc_addr,
    output reg         resc_gnt,
    output reg         resc_valid,
    output reg  [31:0] resc_rdata,

    input  wire        map_req,
    input  wire        map_we,
    input  wire [7:0]  map_addr,
    input  wire [31:0] map_wdata,
    output reg         map_ack,
    output reg  [31:0] map_rdata,
    output wire        map_written,

    output wire [1:0]  half_free,
    output reg         done,
    output reg  [2:0]  res_nmatch,
    output reg  [67:0] res_match,
    output reg         res_overlap,
    output reg  [2:0]  res_nun1,
    output reg  [63:0] res_un1,
    output reg  [2:0]  res_nun2,
    output reg  [63:0] res_un2,
    output reg  [3:0]  res_shift,
    output reg  [9:0]  res_offset,
    output wire        idle
);

    localparam WIDTH = 16 * DEPTH;

    integer k;

    // x + y + carry_in, with the upper half chosen by the lower carry so that
    // no carry runs through all 20 bits
    function [19:0] split_sum;
        input [19:0] x;
        input [19:0] y;
        input        carry_in;
        reg   [10:0] low;
        reg   [9:0]  high;
        reg   [9:0]  high_carry;
        begin
            low        = {1'b0, x[9:0]} + {1'b0, y[9:0]} + {10'd0, carry_in};
            high       = x[19:10] + y[19:10];
            high_carry = x[19:10] + y[19:10] + 10'd1;
            split_sum  = {low[10] ? high_carry : high, low[9:0]};
        end
    endfunction

    // Sign of x + y + z + 1, with the three rows first reduced to two
    // verilator lint_off UNUSEDSIGNAL
    function window_miss;
        input [19:0] x;
        input [19:0] y;
        input [19:0] z;
        reg   [19:0] sum_row;
        reg   [19:0] carry_row;
        reg   [19:0] total;
        begin
            sum_row     = x ^ y ^ z;
            carry_row   = {(x[18:0] & y[18:0]) | (x[18:0] & z[18:0]) | (y[18:0] & z[18:0]), 1'b1};
            total       = split_sum(sum_row, carry_row, 1'b0);
            window_miss = total[19];
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    //--------------------------------------------------------------------------
    // Candidate halves
    //--------------------------------------------------------------------------

    wire [WIDTH-1:0] half0_end1;
    wire [WIDTH-1:0] half0_end2;
    wire [WIDTH-1:0] half1_end1;
    wire [WIDTH-1:0] half1_end2;

    kdl_cand_array #(.DEPTH(DEPTH)) u_half0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (cand_we && !cand_half),
        .end_sel     (cand_end_sel),
        .index       (cand_index),
        .value       (cand_value),
        .end1_values (half0_end1),
        .end2_values (half0_end2)
    );

    kdl_cand_array #(.DEPTH(DEPTH)) u_half1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (cand_we && cand_half),
        .end_sel     (cand_end_sel),
        .index       (cand_index),
        .value       (cand_value),
        .end1_values (half1_end1),
        .end2_values (half1_end2)
    );

    //--------------------------------------------------------------------------
    // Search control
    //--------------------------------------------------------------------------

    reg       holding;
    reg       search_half;
    reg       searching;
    reg [3:0] count1;
    reg [3:0] count2;
    reg [2:0] step_i;
    reg [1:0] step_pair;
    reg       finishing;

    // j runs over even values only
    wire [2:0] step_j = {step_pair, 1'b0};

    wire step_b    = ({1'b0, step_j} + 4'd1) < count2;
    wire row_end   = ({1'b0, step_j} + 4'd2) >= count2;
    wire last_step = row_end && (({1'b0, step_i} + 4'd1) == count1);
    wire empty     = (n1 == 4'd0) || (n2 == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding     <= 1'b0;
            search_half <= 1'b0;
            searching   <= 1'b0;
            count1      <= 4'd0;
            count2      <= 4'd0;
            step_i      <= 3'd0;
            step_pair   <= 2'd0;
        end else if (start) begin
            holding     <= 1'b1;
            search_half <= start_half;
            searching   <= !empty;
            count1      <= n1;
            count2      <= n2;
            step_i      <= 3'd0;
            step_pair   <= 2'd0;
        end else begin
            if (take && done) begin
                holding <= 1'b0;
            end

            if (searching) begin
                if (last_step) begin
                    searching <= 1'b0;
                end

                if (row_end) begin
                    step_i    <= step_i + 3'd1;
                    step_pair <= 2'd0;
                end else begin
                    step_pair <= step_pair + 2'd1;
                end
            end
        end
    end

    assign half_free = holding ? (search_half ? 2'b01 : 2'b10) : 2'b11;
    assign idle      = !holding;

    //--------------------------------------------------------------------------
    // Pipeline valid bits
    //--------------------------------------------------------------------------

    // Stages: select, difference and sum, shift, address register, macro
    // read, data register, compare, record.
    reg sel_a;
    reg sel_b;
    reg sel_last;
    reg sum_a;
    reg sum_b;
    reg sum_last;
    reg scale_a;
    reg scale_b;
    reg scale_last;
    reg look_a;
    reg look_b;
    reg look_last;
    reg read_a;
    reg read_b;
    reg read_last;
    reg data_a;
    reg data_b;
    reg data_last;
    reg cmp_a;
    reg cmp_b;
    reg cmp_last;

    // Map and rescue accesses use the port cycles that the lookups leave free
    reg map_look;
    reg map_read;
    reg resc_read;
    reg we0;

    wire map_accept  = map_req && !scale_a && !map_look && !map_read && !map_ack;
    wire resc_accept = resc_req && !scale_b && !resc_gnt;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_a      <= 1'b0;
            sel_b      <= 1'b0;
            sel_last   <= 1'b0;
            sum_a      <= 1'b0;
            sum_b      <= 1'b0;
            sum_last   <= 1'b0;
            scale_a    <= 1'b0;
            scale_b    <= 1'b0;
            scale_last <= 1'b0;
            look_a     <= 1'b0;
            look_b     <= 1'b0;
            look_last  <= 1'b0;
            read_a     <= 1'b0;
            read_b     <= 1'b0;
            read_last  <= 1'b0;
            data_a     <= 1'b0;
            data_b     <= 1'b0;
            data_last  <= 1'b0;
            cmp_a      <= 1'b0;
            cmp_b      <= 1'b0;
            cmp_last   <= 1'b0;
            resc_gnt   <= 1'b0;
            resc_read  <= 1'b0;
            resc_valid <= 1'b0;
            finishing  <= 1'b0;
            done       <= 1'b0;
        end else begin
            sel_a      <= searching;
            sel_b      <= searching && step_b;
            sel_last   <= searching && last_step;
            sum_a      <= sel_a;
            sum_b      <= sel_b;
            sum_last   <= sel_last;
            scale_a    <= sum_a;
            scale_b    <= sum_b;
            scale_last <= sum_last;
            look_a     <= scale_a;
            look_b     <= scale_b;
            look_last  <= scale_last;
            read_a     <= look_a;
            read_b     <= look_b;
            read_last  <= look_last;
            data_a     <= read_a;
            data_b     <= read_b;
            data_last  <= read_last;
            cmp_a      <= data_a;
            cmp_b      <= data_b;
            cmp_last   <= data_last;


            resc_gnt   <= resc_accept;
            resc_read  <= resc_gnt;
            resc_valid <= resc_read;

            finishing  <= (start && empty) || (cmp_a && cmp_last);

            if (start || (take && done)) begin
                done <= 1'b0;
            end else if (finishing) begin
                done <= 1'b1;
            end
        end
    end

    // The map access stages change on clock edges alone, also in reset, so
    // that the map and the map write record see the same write, and no stage
    // that a reset clears lets a waiting map access in a second time.
    always @(posedge clk or negedge map_rst_n) begin
        if (!map_rst_n) begin
            map_look <= 1'b0;
            we0      <= 1'b0;
            map_read <= 1'b0;
            map_ack  <= 1'b0;
        end else begin
            map_look <= map_accept;
            we0      <= map_accept && map_we;
            map_read <= map_look;
            map_ack  <= map_read;
        end
    end

    //--------------------------------------------------------------------------
    // Engine clock
    //--------------------------------------------------------------------------

    // The gate stays open in reset, so that the engine's flops see a clock
    // edge while rst_n is low even when they power up with no reset edge.
    wire engine_enable = !rst_n || start || searching || finishing
                      || sel_a || sum_a || sum_b || scale_a || scale_b || look_a || look_b
                      || read_a || data_a || cmp_a
                      || map_accept || map_look || map_read
                      || resc_accept || resc_gnt || resc_read;

    wire engine_clk;

    kdl_clock_gate u_engine_gate (
        .clk     (clk),
        .enable  (engine_enable),
        .scan_en (scan_en),
        .gclk    (engine_clk)
    );

    //--------------------------------------------------------------------------
    // Layer settings
    //--------------------------------------------------------------------------
    // SHIFT and OFFSET are copied at the start and held with the result, so
    // that every lookup of the search and the combiner's rescue read use the
    // same value.
    always @(posedge engine_clk) begin
        if (start) begin
            res_shift  <= cfg_shift;
            res_offset <= cfg_offset;
        end
    end

    //--------------------------------------------------------------------------
    // Select
    //--------------------------------------------------------------------------

    wire [WIDTH-1:0] search_end1 = search_half ? half1_end1 : half0_end1;
    wire [WIDTH-1:0] search_end2 = search_half ? half1_end2 : half0_end2;

    reg [15:0] pick_a;
    reg [15:0] pick_ba;
    reg [15:0] pick_bb;

    always @(*) begin
        pick_a  = 16'd0;
        pick_ba = 16'd0;
        pick_bb = 16'd0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            pick_a  = pick_a  | ({16{step_i == k[2:0]}} & search_end1[16*k +: 16]);
            pick_ba = pick_ba | ({16{step_j == k[2:0]}} & search_end2[16*k +: 16]);
            pick_bb = pick_bb | ({16{step_j + 3'd1 == k[2:0]}} & search_end2[16*k +: 16]);
        end
    end

    reg [15:0] value_a;
    reg [15:0] value_ba;
    reg [15:0] value_bb;
    reg [2:0]  sel_i;
    reg [1:0]  sel_pair;

    always @(posedge engine_clk) begin
        value_a  <= pick_a;
        value_ba <= pick_ba;
        value_bb <= pick_bb;
        sel_i    <= step_i;
        sel_pair <= step_pair;
    end

    //--------------------------------------------------------------------------
    // Difference and sum
    //--------------------------------------------------------------------------

    // Bit 0 of each total equals bit 0 of its difference and is not kept
    // verilator lint_off UNUSEDSIGNAL
    wire        [19:0] total_a = split_sum({4'd0, value_a}, {4'd0, value_ba}, 1'b0);
    wire        [19:0] total_b = split_sum({4'd0, value_a}, {4'd0, value_bb}, 1'b0);
    wire        [19:0] minus_a = split_sum({4'd0, value_a}, ~{4'd0, value_ba}, 1'b1);
    wire        [19:0] minus_b = split_sum({4'd0, value_a}, ~{4'd0, value_bb}, 1'b1);
    // verilator lint_on UNUSEDSIGNAL
    wire signed [16:0] diff_a  = minus_a[16:0];
    wire signed [16:0] diff_b  = minus_b[16:0];

    reg signed [16:0] sum_diff_a;
    reg signed [16:0] sum_diff_b;
    reg        [16:1] sum_total_a;
    reg        [16:1] sum_total_b;
    reg        [2:0]  sum_i;
    reg        [1:0]  sum_pair;

    always @(posedge engine_clk) begin
        sum_diff_a  <= diff_a;
        sum_diff_b  <= diff_b;
        sum_total_a <= total_a[16:1];
        sum_total_b <= total_b[16:1];
        sum_i       <= sel_i;
        sum_pair    <= sel_pair;
    end

    //--------------------------------------------------------------------------
    // Shift
    //--------------------------------------------------------------------------
    // The shifted difference keeps the sign, which is not stored twice

    reg signed [16:0] scale_shift_a;
    reg signed [16:0] scale_shift_b;
    reg        [15:0] scale_diff_a;
    reg        [15:0] scale_diff_b;
    reg        [16:1] scale_total_a;
    reg        [16:1] scale_total_b;
    reg        [2:0]  scale_i;
    reg        [1:0]  scale_pair;

    always @(posedge engine_clk) begin
        scale_shift_a <= sum_diff_a >>> res_shift;
        scale_shift_b <= sum_diff_b >>> res_shift;
        scale_diff_a  <= sum_diff_a[15:0];
        scale_diff_b  <= sum_diff_b[15:0];
        scale_total_a <= sum_total_a;
        scale_total_b <= sum_total_b;
        scale_i       <= sum_i;
        scale_pair    <= sum_pair;
    end

    //--------------------------------------------------------------------------
    // Address register
    //--------------------------------------------------------------------------

    wire [19:0] offset  = {{10{res_offset[9]}}, res_offset};
    // verilator lint_off UNUSEDSIGNAL
    wire [19:0] index_a = split_sum({{3{scale_shift_a[16]}}, scale_shift_a}, offset, 1'b0);
    wire [19:0] index_b = split_sum({{3{scale_shift_b[16]}}, scale_shift_b}, offset, 1'b0);
    // verilator lint_on UNUSEDSIGNAL

    wire [7:0] clamp_a = index_a[17] ? 8'd0 : ((index_a[16:8] != 9'd0) ? 8'd255 : index_a[7:0]);
    wire [7:0] clamp_b = index_b[17] ? 8'd0 : ((index_b[16:8] != 9'd0) ? 8'd255 : index_b[7:0]);

    reg        [7:0]  addr0;
    reg        [7:0]  addr1;
    reg signed [16:0] look_diff_a;
    reg signed [16:0] look_diff_b;
    reg        [16:1] look_total_a;
    reg        [16:1] look_total_b;
    reg        [2:0]  look_i;
    reg        [1:0]  look_pair;

    always @(posedge engine_clk) begin
        if (scale_a) begin
            addr0 <= clamp_a;
        end else if (map_accept) begin
            addr0 <= map_addr;
        end

        if (scale_b) begin
            addr1 <= clamp_b;
        end else if (resc_accept) begin
            addr1 <= resc_addr;
        end

        look_diff_a  <= {scale_shift_a[16], scale_diff_a};
        look_diff_b  <= {scale_shift_b[16], scale_diff_b};
        look_total_a <= scale_total_a;
        look_total_b <= scale_total_b;
        look_i       <= scale_i;
        look_pair    <= scale_pair;
    end

    //--------------------------------------------------------------------------
    // Map macro
    //--------------------------------------------------------------------------

    // High in the cycle before the edge at which the macro takes a map write:
    // the port selected by the map access and its write enable on
    assign map_written = we0 && map_look;

    wire [31:0] dout0;
    wire [31:0] dout1;

    // The write data is taken straight from map_wdata, which the requester
    // holds until map_ack.
    kdl_map_ram u_map (
        .scan_en (scan_en),
        .clk0    (clk),
        .en0     (look_a || map_look),
        .we0     (we0),
        .addr0   (addr0),
        .din0    (map_wdata),
        .dout0   (dout0),
        .clk1    (clk),
        .en1     (look_b || resc_gnt),
        .addr1   (addr1),
        .dout1   (dout1)
    );

    reg signed [16:0] read_diff_a;
    reg signed [16:0] read_diff_b;
    reg        [16:1] read_total_a;
    reg        [16:1] read_total_b;
    reg        [2:0]  read_i;
    reg        [1:0]  read_pair;

    always @(posedge engine_clk) begin
        read_diff_a  <= look_diff_a;
        read_diff_b  <= look_diff_b;
        read_total_a <= look_total_a;
        read_total_b <= look_total_b;
        read_i       <= look_i;
        read_pair    <= look_pair;
    end

    //--------------------------------------------------------------------------
    // Data register
    //--------------------------------------------------------------------------

    reg signed [16:0] data_diff_a;
    reg signed [16:0] data_diff_b;
    reg        [16:1] data_total_a;
    reg        [16:1] data_total_b;
    reg        [2:0]  data_i;
    reg        [1:0]  data_pair;

    always @(posedge engine_clk) begin
        if (read_a || map_read) begin
            map_rdata <= dout0;
        end

        if (read_b || resc_read) begin
            resc_rdata <= dout1;
        end

        data_diff_a  <= read_diff_a;
        data_diff_b  <= read_diff_b;
        data_total_a <= read_total_a;
        data_total_b <= read_total_b;
        data_i       <= read_i;
        data_pair    <= read_pair;
    end

    //--------------------------------------------------------------------------
    // Compare
    //--------------------------------------------------------------------------

    // Map word: expected sum in [31:15], tolerance in [14:0]. A pair matches
    // when S - T <= s <= S + T, tested as the signs of two three-input sums.
    // A sum and a difference of the same pair share their lowest bit
    wire [16:0] pair_total_a = {data_total_a, data_diff_a[0]};
    wire [16:0] pair_total_b = {data_total_b, data_diff_b[0]};
    wire upper_miss_a = window_miss({3'd0, map_rdata[31:15]}, {5'd0, map_rdata[14:0]}, ~{3'd0, pair_total_a});
    wire lower_miss_a = window_miss({3'd0, pair_total_a}, {5'd0, map_rdata[14:0]}, ~{3'd0, map_rdata[31:15]});
    wire upper_miss_b = window_miss({3'd0, resc_rdata[31:15]}, {5'd0, resc_rdata[14:0]}, ~{3'd0, pair_total_b});
    wire lower_miss_b = window_miss({3'd0, pair_total_b}, {5'd0, resc_rdata[14:0]}, ~{3'd0, resc_rdata[31:15]});

    reg               match_a;
    reg               match_b;
    reg signed [16:0] cmp_diff_a;
    reg signed [16:0] cmp_diff_b;
    reg        [2:0]  cmp_i;
    reg        [1:0]  cmp_pair;

    always @(posedge engine_clk) begin
        match_a    <= !upper_miss_a && !lower_miss_a;
        match_b    <= !upper_miss_b && !lower_miss_b;
        cmp_diff_a <= data_diff_a;
        cmp_diff_b <= data_diff_b;
        cmp_i      <= data_i;
        cmp_pair   <= data_pair;
    end

    //--------------------------------------------------------------------------
    // Record
    //--------------------------------------------------------------------------

    wire [2:0] cmp_j = {cmp_pair, 1'b0};
    wire       hit_a = cmp_a && match_a;
    wire       hit_b = cmp_b && match_b;
    wire [2:0] slot_b = res_nmatch + {2'd0, hit_a};

    reg [DEPTH-1:0] matched1;
    reg [DEPTH-1:0] matched2;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_nmatch  <= 3'd0;
            res_overlap <= 1'b0;
            matched1    <= {DEPTH{1'b0}};
            matched2    <= {DEPTH{1'b0}};
        end else if (start) begin
            res_nmatch  <= 3'd0;
            res_overlap <= 1'b0;
            matched1    <= {DEPTH{1'b0}};
            matched2    <= {DEPTH{1'b0}};
        end else begin
            if (hit_a && hit_b) begin
                res_nmatch <= (slot_b >= 3'd4) ? 3'd4 : slot_b + 3'd1;
            end else if (hit_a || hit_b) begin
                res_nmatch <= (res_nmatch == 3'd4) ? 3'd4 : res_nmatch + 3'd1;
            end

            if ((hit_a && res_nmatch[2]) || (hit_b && slot_b[2])) begin
                res_overlap <= 1'b1;
            end

            for (k = 0; k < DEPTH; k = k + 1) begin
                if ((hit_a || hit_b) && (cmp_i == k[2:0])) begin
                    matched1[k] <= 1'b1;
                end
                if (hit_a && (cmp_j == k[2:0])) begin
                    matched2[k] <= 1'b1;
                end
                if (hit_b && (cmp_j + 3'd1 == k[2:0])) begin
                    matched2[k] <= 1'b1;
                end
            end
        end
    end

    always @(posedge engine_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (hit_a && (res_nmatch == k[2:0])) begin
                res_match[17*k +: 17] <= cmp_diff_a;
            end else if (hit_b && (slot_b == k[2:0])) begin
                res_match[17*k +: 17] <= cmp_diff_b;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Unpaired candidates
    //--------------------------------------------------------------------------

    wire [DEPTH-1:0] open1;
    wire [DEPTH-1:0] open2;

    genvar m;
    generate
        for (m = 0; m < DEPTH; m = m + 1) begin : g_open
            assign open1[m] = !matched1[m] && (m < count1);
            assign open2[m] = !matched2[m] && (m < count2);
        end
    endgenerate

    // Candidate m fills slot r when r unpaired candidates precede it
    reg [3:0]  rank1;
    reg [3:0]  rank2;
    reg [63:0] list1;
    reg [63:0] list2;

    always @(*) begin
        rank1 = 4'd0;
        rank2 = 4'd0;
        list1 = 64'd0;
        list2 = 64'd0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            if (open1[k] && (rank1 < 4'd4)) begin
                list1 = list1 | ({48'd0, search_end1[16*k +: 16]} << (16 * rank1[1:0]));
            end
            if (open2[k] && (rank2 < 4'd4)) begin
                list2 = list2 | ({48'd0, search_end2[16*k +: 16]} << (16 * rank2[1:0]));
            end
            rank1 = rank1 + {3'd0, open1[k]};
            rank2 = rank2 + {3'd0, open2[k]};
        end
    end

    always @(posedge engine_clk) begin
        if (finishing) begin
            res_un1  <= list1;
            res_un2  <= list2;
            res_nun1 <= (rank1 >= 4'd4) ? 3'd4 : rank1[2:0];
            res_nun2 <= (rank2 >= 4'd4) ? 3'd4 : rank2[2:0];
        end
    end

endmodule
