//------------------------------------------------------------------------------
// kdl_combiner.v : layer combination, rescue and position
//------------------------------------------------------------------------------
module kdl_combiner #(
    parameter DETECTOR = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [15:0]  cfg_tol,

    input  wire [2:0]   res_done,
    input  wire [8:0]   res_nmatch,
    input  wire [203:0] res_match,
    input  wire [2:0]   res_overlap,
    input  wire [8:0]   res_nun1,
    input  wire [191:0] res_un1,
    input  wire [8:0]   res_nun2,
    input  wire [191:0] res_un2,
    input  wire [11:0]  res_shift,
    input  wire [29:0]  res_offset,
    input  wire [25:0]  event_time,
    output wire         take,

    output reg          out_valid,
    output wire [63:0]  out_data,
    input  wire         out_ready,

    output reg  [2:0]   resc_req,
    output reg  [7:0]   resc_addr,
    input  wire [2:0]   resc_gnt,
    input  wire [2:0]   resc_valid,
    input  wire [95:0]  resc_rdata,

    output wire         cnt_resolved,
    output wire         cnt_class1,
    output wire         cnt_class2,
    output wire         cnt_class3,
    output wire         cnt_no_position,
    output wire         idle
);

    localparam [1:0] PAIR_UV = 2'd0;
    localparam [1:0] PAIR_UW = 2'd1;
    localparam [1:0] PAIR_VW = 2'd2;

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] SCAN   = 2'd1;
    localparam [1:0] EMIT   = 2'd2;
    localparam [1:0] NO_POS = 2'd3;

    localparam [2:0] RESCUE_OFF  = 3'd0;
    localparam [2:0] RESCUE_ASK  = 3'd1;
    localparam [2:0] RESCUE_LATE = 3'd2;
    localparam [2:0] RESCUE_WAIT = 3'd3;
    localparam [2:0] RESCUE_DIFF = 3'd4;
    localparam [2:0] RESCUE_DONE = 3'd5;
    localparam [2:0] RESCUE_SUM  = 3'd6;

    reg  [1:0] state;
    reg  [2:0] rescue_step;

    // |value| <= limit, value in two's complement
    function near;
        input [19:0] value;
        input [15:0] limit;
        begin
            if (value[19])
                near = (~value[18:0] < {3'd0, limit});
            else
                near = (value[18:0] <= {3'd0, limit});
        end
    endfunction

    // x + y + carry_in in carry-select parts of 5 bits. The cells' full
    // adders take about 0.9 ns a bit at ss_100C_1v60, so no carry may ripple
    // through more than one part.
    function [19:0] split_sum;
        input [19:0] x;
        input [19:0] y;
        input        carry_in;
        reg   [5:0]  part;
        reg   [5:0]  part_carry;
        reg          carry;
        integer      i;
        begin
            carry = carry_in;
            for (i = 0; i < 20; i = i + 5) begin
                part              = {1'b0, x[i +: 5]} + {1'b0, y[i +: 5]};
                part_carry        = {1'b0, x[i +: 5]} + {1'b0, y[i +: 5]} + 6'd1;
                split_sum[i +: 5] = carry ? part_carry[4:0] : part[4:0];
                carry             = carry ? part_carry[5] : part[5];
            end
        end
    endfunction

    // the same over 30 bits
    function [29:0] wide_sum;
        input [29:0] x;
        input [29:0] y;
        input        carry_in;
        reg   [5:0]  part;
        reg   [5:0]  part_carry;
        reg          carry;
        integer      i;
        begin
            carry = carry_in;
            for (i = 0; i < 30; i = i + 5) begin
                part             = {1'b0, x[i +: 5]} + {1'b0, y[i +: 5]};
                part_carry       = {1'b0, x[i +: 5]} + {1'b0, y[i +: 5]} + 6'd1;
                wide_sum[i +: 5] = carry ? part_carry[4:0] : part[4:0];
                carry            = carry ? part_carry[5] : part[5];
            end
        end
    endfunction

    // (e + f) >>> 11
    // verilator lint_off UNUSEDSIGNAL
    function [17:0] scaled;
        input [28:0] e;
        input [28:0] f;
        reg   [29:0] sum;
        begin
            sum    = wide_sum({e[28], e}, {f[28], f}, 1'b0);
            scaled = sum[28:11];
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    //--------------------------------------------------------------------------
    // Clock gate
    //--------------------------------------------------------------------------
    wire gclk;

    assign take = idle & (&res_done);

    // Open in reset, so that the gated flops take their reset values even
    // when rst_n is low from power-up and never has a falling edge.
    kdl_clock_gate u_gate (
        .clk     (clk),
        .enable  (~idle | take | ~rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    //--------------------------------------------------------------------------
    // Event buffer
    //--------------------------------------------------------------------------
    // TOL and the layers' SHIFT and OFFSET are taken with the results, so that
    // a register write during the event acts from the next one.
    reg  [8:0]   nmatch;
    reg  [203:0] match;
    reg          overlap;
    reg  [8:0]   nun1;
    reg  [191:0] un1;
    reg  [8:0]   nun2;
    reg  [191:0] un2;
    reg  [25:0]  mcp_time;
    reg  [15:0]  tol;
    reg  [11:0]  layer_shift;
    reg  [29:0]  layer_offset;

    always @(posedge gclk) begin
        if (take) begin
            nmatch       <= res_nmatch;
            match        <= res_match;
            overlap      <= |res_overlap;
            nun1         <= res_nun1;
            un1          <= res_un1;
            nun2         <= res_nun2;
            un2          <= res_un2;
            mcp_time     <= event_time;
            tol          <= cfg_tol;
            layer_shift  <= res_shift;
            layer_offset <= res_offset;
        end
    end

    wire [16:0] match_u [0:3];
    wire [16:0] match_v [0:3];
    wire [16:0] match_w [0:3];

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_match
            assign match_u[m] = match[17*m+16:17*m];
            assign match_v[m] = match[68+17*m+16:68+17*m];
            assign match_w[m] = match[136+17*m+16:136+17*m];
        end
    endgenerate

    wire [2:0] count_u = nmatch[2:0];
    wire [2:0] count_v = nmatch[5:3];
    wire [2:0] count_w = nmatch[8:6];

    //--------------------------------------------------------------------------
    // Scan order
    //--------------------------------------------------------------------------
    // Pairs uv, uw, vw, each with i over the first layer and j over the second.
    // Two combinations of one row go out together, (i, j) on lane 0 and
    // (i, j+1) on lane 1, so column c stands for j = 2c and 2c+1.
    wire       has_u = |res_nmatch[2:0];
    wire       has_v = |res_nmatch[5:3];
    wire       has_w = |res_nmatch[8:6];
    wire [2:0] pair_open_new = {has_v & has_w, has_u & has_w, has_u & has_v};

    reg  [2:1] pair_open;
    reg  [1:0] pair;
    reg  [1:0] index_i;
    reg        column;
    reg        issue_done;
    reg        found;
    reg        hit4;

    wire [2:0] count_first  = (pair == PAIR_VW) ? count_v : count_u;
    wire [2:0] count_second = (pair == PAIR_UV) ? count_v : count_w;
    wire       second_lane  = ({1'b0, column, 1'b1} < count_second);
    wire       last_column  = column | (count_second <= 3'd2);
    wire       last_i = ({1'b0, index_i} + 3'd1 == count_first);
    wire       issue = (state == SCAN) & ~issue_done & ~found & ~hit4;

    reg  [1:0] pair_next;
    reg        pair_more;

    always @(*) begin
        pair_next = PAIR_VW;
        pair_more = 1'b0;
        if ((pair == PAIR_UV) & pair_open[1]) begin
            pair_next = PAIR_UW;
            pair_more = 1'b1;
        end else if ((pair != PAIR_VW) & pair_open[2]) begin
            pair_next = PAIR_VW;
            pair_more = 1'b1;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pair_open  <= 2'b00;
            pair       <= PAIR_UV;
            index_i    <= 2'd0;
            column     <= 1'b0;
            issue_done <= 1'b1;
        end else if (take) begin
            pair_open  <= pair_open_new[2:1];
            pair       <= pair_open_new[0] ? PAIR_UV : pair_open_new[1] ? PAIR_UW : PAIR_VW;
            index_i    <= 2'd0;
            column     <= 1'b0;
            issue_done <= ~|pair_open_new;
        end else if (issue) begin
            if (!last_column) begin
                column <= 1'b1;
            end else if (!last_i) begin
                index_i <= index_i + 2'd1;
                column  <= 1'b0;
            end else begin
                index_i    <= 2'd0;
                column     <= 1'b0;
                pair       <= pair_next;
                issue_done <= ~pair_more;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Stage 1: select the positions of both lanes
    //--------------------------------------------------------------------------
    reg        valid1;
    reg        dual1;
    reg        first1;
    reg        leader;
    reg [1:0]  pair1;
    reg [16:0] value_a1;
    reg [16:0] value_b1 [0:1];
    reg [67:0] third2;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            dual1  <= 1'b0;
            first1 <= 1'b0;
            leader <= 1'b0;
        end else begin
            valid1 <= issue;
            dual1  <= issue & second_lane;
            first1 <= issue & leader;
            if (take)
                leader <= 1'b1;
            else if (issue)
                leader <= 1'b0;
        end
    end

    always @(posedge gclk) begin
        if (issue) begin
            pair1       <= pair;
            value_a1    <= (pair == PAIR_VW) ? match_v[index_i] : match_u[index_i];
            value_b1[0] <= (pair == PAIR_UV) ? match_v[{column, 1'b0}] : match_w[{column, 1'b0}];
            value_b1[1] <= (pair == PAIR_UV) ? match_v[{column, 1'b1}] : match_w[{column, 1'b1}];
        end
    end

    // Matches of the third layer, chosen ahead of the distance stage
    always @(posedge gclk) begin
        if (valid1) begin
            case (pair1)
                PAIR_UV: third2 <= match[203:136];
                PAIR_UW: third2 <= match[135:68];
                default: third2 <= match[67:0];
            endcase
        end
    end

    //--------------------------------------------------------------------------
    // Stage 2: prediction and position terms
    //--------------------------------------------------------------------------
    // uv: w' = v - u, X = u,     Yr = 2v - u
    // uw: v' = u + w, X = u,     Yr = 2w + u
    // vw: u' = v - w, X = v - w, Yr = v + w
    // A difference is taken as a sum with one operand inverted.
    //
    // The adder results here and in the stages below, and in the rescue
    // test, load in every cycle. An enable would put a flop with about half a
    // nanosecond more setup at the end of each adder. The valid bits and the
    // held inputs say which results count.
    wire        negate_a = (pair1 == PAIR_UV);
    wire        negate_b = (pair1 != PAIR_UV) & (pair1 != PAIR_UW);
    wire [19:0] a_long   = {{3{value_a1[16]}}, value_a1};

    reg        valid2;
    reg        dual2;
    reg        first2;
    reg [1:0]  pair2;
    reg [15:0] half_a2;
    reg [17:0] predict2 [0:1];
    reg [18:0] pos_yr2 [0:1];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
            dual2  <= 1'b0;
            first2 <= 1'b0;
        end else begin
            valid2 <= valid1;
            dual2  <= dual1;
            first2 <= first1;
        end
    end

    always @(posedge gclk) begin
        if (valid1) begin
            pair2   <= pair1;
            half_a2 <= value_a1[16:1];
        end
    end

    genvar n;
    generate
        for (n = 0; n < 2; n = n + 1) begin : g_lane_2
            wire [19:0] b_long  = {{3{value_b1[n][16]}}, value_b1[n]};
            wire [19:0] b_twice = {{2{value_b1[n][16]}}, value_b1[n], 1'b0};
            // verilator lint_off UNUSEDSIGNAL
            wire [19:0] predict_sum = split_sum(a_long ^ {20{negate_a}}, b_long ^ {20{negate_b}}, negate_a | negate_b);
            wire [19:0] yr_sum      = split_sum(a_long ^ {20{negate_a}}, negate_b ? b_long : b_twice, negate_a);
            // verilator lint_on UNUSEDSIGNAL

            always @(posedge gclk) begin
                predict2[n] <= predict_sum[17:0];
                pos_yr2[n]  <= yr_sum[18:0];
            end
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Stage 3: distance to the third layer, product terms
    //--------------------------------------------------------------------------
    // 37837 = (9 * 64 + 15) * 64 + 12 + 1, summed over three stages so that
    // no stage holds more than one adder. Each term keeps only its own
    // significant bits and is sign-extended where it is added.
    wire [2:0] count_third2 = (pair2 == PAIR_UV) ? count_w : (pair2 == PAIR_UW) ? count_v : count_u;

    reg         valid3;
    reg         dual3;
    reg         first3;
    reg  [1:0]  pair3;
    reg  [3:0]  present3;
    reg  [18:0] distance3 [0:7];
    reg  [16:0] half_x3 [0:1];
    reg  [22:0] term_a3 [0:1];
    reg  [22:1] term_b3 [0:1];
    reg  [20:2] term_c3 [0:1];
    reg  [17:3] term_d3 [0:1];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            valid3 <= 1'b0;
            dual3  <= 1'b0;
            first3 <= 1'b0;
        end else begin
            valid3 <= valid2;
            dual3  <= dual2;
            first3 <= first2;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_present
            always @(posedge gclk) begin
                if (valid2)
                    present3[k] <= (k < count_third2);
            end
        end
    endgenerate

    always @(posedge gclk) begin
        if (valid2)
            pair3 <= pair2;
    end

    generate
        for (n = 0; n < 2; n = n + 1) begin : g_lane_3
            wire [29:0] yr_long = {{11{pos_yr2[n][18]}}, pos_yr2[n]};

            // verilator lint_off UNUSEDSIGNAL
            wire [29:0] times_9  = wide_sum({yr_long[26:0], 3'd0}, yr_long, 1'b0);
            wire [29:0] times_15 = wide_sum({yr_long[25:0], 4'd0}, ~yr_long, 1'b1);
            wire [29:0] times_3  = wide_sum({yr_long[28:0], 1'b0}, yr_long, 1'b0);
            // verilator lint_on UNUSEDSIGNAL

            always @(posedge gclk) begin
                half_x3[n] <= (pair2 == PAIR_VW) ? predict2[n][17:1] : {half_a2[15], half_a2};
                term_a3[n] <= times_9[22:0];
                term_b3[n] <= times_15[22:1];
                term_c3[n] <= times_3[20:2];
                term_d3[n] <= pos_yr2[n][17:3];
            end

            wire [18:0] predict_long = {predict2[n][17], predict2[n]};

            for (k = 0; k < 4; k = k + 1) begin : g_distance
                wire [16:0] third_match = third2[17*k+16:17*k];
                // verilator lint_off UNUSEDSIGNAL
                wire [19:0] distance    = split_sum({predict_long[18], predict_long},
                                                    ~{{3{third_match[16]}}, third_match}, 1'b1);
                // verilator lint_on UNUSEDSIGNAL

                always @(posedge gclk) begin
                    distance3[4*n+k] <= distance[18:0];
                end
            end
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Stage 4: tolerance test, product partial sums
    //--------------------------------------------------------------------------
    // Lane 0 holds the earlier combination, so it wins when both agree.
    wire [7:0] near_third;

    generate
        for (n = 0; n < 2; n = n + 1) begin : g_tolerance_lane
            for (k = 0; k < 4; k = k + 1) begin : g_tolerance
                assign near_third[4*n+k] = present3[k] & near({distance3[4*n+k][18], distance3[4*n+k]}, tol);
            end
        end
    endgenerate

    wire near_first  = |near_third[3:0];
    wire near_second = dual3 & (|near_third[7:4]);

    reg         valid4;
    reg         first4;
    reg         hit_second4;
    reg  [1:0]  pair4;
    reg  [16:0] half_x4 [0:1];
    reg  [28:0] term_e4 [0:1];
    reg  [23:6] term_f4 [0:1];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            valid4 <= 1'b0;
            first4 <= 1'b0;
            hit4   <= 1'b0;
            found  <= 1'b0;
        end else begin
            valid4 <= valid3;
            first4 <= first3;
            hit4   <= valid3 & (near_first | near_second) & ~found & ~hit4;
            found  <= ~take & (found | hit4);
        end
    end

    always @(posedge gclk) begin
        if (valid3) begin
            pair4       <= pair3;
            hit_second4 <= ~near_first;
        end
    end

    generate
        for (n = 0; n < 2; n = n + 1) begin : g_lane_4
            // The low bits of 15, 3 and 1 times Yr and its sign are those of
            // 9 Yr, so each is stored once
            wire [22:0] full_b3 = {term_b3[n], term_a3[n][0]};
            wire [20:0] full_c3 = {term_c3[n], term_b3[n][1], term_a3[n][0]};
            wire [18:0] full_d3 = {term_a3[n][22], term_d3[n], term_a3[n][2:0]};

            // verilator lint_off UNUSEDSIGNAL
            wire [29:0] sum_e = wide_sum({term_a3[n][22], term_a3[n], 6'd0}, {{7{full_b3[22]}}, full_b3}, 1'b0);
            wire [29:0] sum_f = wide_sum({{7{full_c3[20]}}, full_c3, 2'd0}, {{11{full_d3[18]}}, full_d3}, 1'b0);
            // verilator lint_on UNUSEDSIGNAL

            always @(posedge gclk) begin
                half_x4[n] <= half_x3[n];
                term_e4[n] <= sum_e[28:0];
                term_f4[n] <= sum_f[23:6];
            end
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Stage 5: product
    //--------------------------------------------------------------------------
    reg         valid5;
    reg         first5;
    reg         hit5;
    reg         hit_second5;
    reg  [1:0]  pair5;
    reg  [16:0] half_x5 [0:1];
    reg  [17:0] half_y5 [0:1];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            valid5 <= 1'b0;
            first5 <= 1'b0;
            hit5   <= 1'b0;
        end else begin
            valid5 <= valid4;
            first5 <= first4;
            hit5   <= hit4;
        end
    end

    always @(posedge gclk) begin
        if (valid4) begin
            pair5       <= pair4;
            hit_second5 <= hit_second4;
        end
    end

    generate
        for (n = 0; n < 2; n = n + 1) begin : g_lane_5
            always @(posedge gclk) begin
                half_x5[n] <= half_x4[n];
                half_y5[n] <= scaled(term_e4[n], {{11{term_f4[n][23]}}, term_f4[n]});
            end
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Stage 6: scale and saturate
    //--------------------------------------------------------------------------
    // x = sat16(X >>> 1), y = sat16((product >>> 16) >>> 1), from lane 1 only
    // for its class-1 combination, since the first combination is on lane 0
    wire        pick_second = hit5 & hit_second5;
    wire [16:0] half_x = pick_second ? half_x5[1] : half_x5[0];
    wire [17:0] half_y = pick_second ? half_y5[1] : half_y5[0];
    wire [15:0] sat_x  = (half_x[16] == half_x[15]) ? half_x[15:0]
                       : (half_x[16] ? 16'h8000 : 16'h7FFF);
    wire [15:0] sat_y  = ((half_y[17:15] == 3'b000) | (half_y[17:15] == 3'b111)) ? half_y[15:0]
                       : (half_y[17] ? 16'h8000 : 16'h7FFF);

    reg  [1:0]  out_pair;
    reg  [15:0] out_x;
    reg  [15:0] out_y;

    always @(posedge gclk) begin
        if (valid5 & (first5 | hit5)) begin
            out_pair <= pair5;
            out_x    <= sat_x;
            out_y    <= sat_y;
        end
    end

    //--------------------------------------------------------------------------
    // Rescue address
    //--------------------------------------------------------------------------
    // Taken from the first combination of the scan, which is the one kept for
    // classes 2 and 3 whenever no combination reaches class 1.
    wire [17:0] predict_first = predict2[0];
    wire [16:0] predict_sat   = (predict_first[17] == predict_first[16]) ? predict_first[16:0]
                              : (predict_first[17] ? 17'h10000 : 17'h0FFFF);
    wire [2:0]  third_select = {pair2 == PAIR_UV, pair2 == PAIR_UW, pair2 == PAIR_VW};
    wire [3:0]  third_shift = ({4{third_select[0]}} & layer_shift[3:0])
                            | ({4{third_select[1]}} & layer_shift[7:4])
                            | ({4{third_select[2]}} & layer_shift[11:8]);

    wire [16:0] shift_1 = third_shift[0] ? {predict_sat[16], predict_sat[16:1]} : predict_sat;
    wire [16:0] shift_2 = third_shift[1] ? {{2{shift_1[16]}}, shift_1[16:2]} : shift_1;
    wire [16:0] shift_3 = third_shift[2] ? {{4{shift_2[16]}}, shift_2[16:4]} : shift_2;
    wire [16:0] shift_4 = third_shift[3] ? {{8{shift_3[16]}}, shift_3[16:8]} : shift_3;

    wire [9:0]  third_offset = ({10{third_select[0]}} & layer_offset[9:0])
                             | ({10{third_select[1]}} & layer_offset[19:10])
                             | ({10{third_select[2]}} & layer_offset[29:20]);

    reg  [2:0]  rescue_select;
    reg  [15:0] rescue_d;
    reg  [16:0] rescue_shifted;
    reg  [9:0]  rescue_offset;

    always @(posedge gclk) begin
        if (first2) begin
            rescue_select  <= third_select;
            rescue_d       <= predict_sat[15:0];
            rescue_shifted <= shift_4;
            rescue_offset  <= third_offset;
        end
    end

    // verilator lint_off UNUSEDSIGNAL
    wire [19:0] rescue_sum = split_sum({{3{rescue_shifted[16]}}, rescue_shifted},
                                       {{10{rescue_offset[9]}}, rescue_offset}, 1'b0);
    // verilator lint_on UNUSEDSIGNAL
    wire [7:0]  rescue_clamp = rescue_sum[17] ? 8'd0
                             : (|rescue_sum[16:8]) ? 8'd255
                             : rescue_sum[7:0];

    //--------------------------------------------------------------------------
    // Rescue test
    //--------------------------------------------------------------------------
    // |2c - (S + d')| <= T on end 1 and |2c - (S - d')| <= T on end 2
    wire [31:0] map_word  = ({32{rescue_select[0]}} & resc_rdata[31:0])
                          | ({32{rescue_select[1]}} & resc_rdata[63:32])
                          | ({32{rescue_select[2]}} & resc_rdata[95:64]);
    // The shift keeps the sign of d', which is stored once
    wire [19:0] d_wide    = {{4{rescue_shifted[16]}}, rescue_d};
    wire [2:0]  count_un1 = ({3{rescue_select[0]}} & nun1[2:0])
                          | ({3{rescue_select[1]}} & nun1[5:3])
                          | ({3{rescue_select[2]}} & nun1[8:6]);
    wire [2:0]  count_un2 = ({3{rescue_select[0]}} & nun2[2:0])
                          | ({3{rescue_select[1]}} & nun2[5:3])
                          | ({3{rescue_select[2]}} & nun2[8:6]);
    wire        map_valid = |(resc_valid & rescue_select);
    wire        map_grant = |(resc_gnt & rescue_select);

    reg  [16:0] map_sum;
    wire [19:0] sum_wide  = {3'b000, map_sum};
    // verilator lint_off UNUSEDSIGNAL
    wire [19:0] expect_plus  = split_sum(sum_wide, d_wide, 1'b0);
    wire [19:0] expect_minus = split_sum(sum_wide, ~d_wide, 1'b1);
    // verilator lint_on UNUSEDSIGNAL
    reg  [18:0] expect_1;
    reg  [18:1] expect_2;

    // S + d' and S - d' share their lowest bit, and so does every error
    // 2c minus either of them
    wire [18:0] expect_2_full = {expect_2, expect_1[0]};
    reg  [14:0] window;
    wire [7:0]  near_rescue;

    always @(posedge gclk) begin
        if ((rescue_step == RESCUE_WAIT) & map_valid) begin
            map_sum <= map_word[31:15];
            window  <= map_word[14:0];
        end
    end

    always @(posedge gclk) begin
        expect_1 <= expect_plus[18:0];
        expect_2 <= expect_minus[18:1];
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_rescue
            wire [15:0] cand_1 = ({16{rescue_select[0]}} & un1[16*k +: 16])
                               | ({16{rescue_select[1]}} & un1[64 + 16*k +: 16])
                               | ({16{rescue_select[2]}} & un1[128 + 16*k +: 16]);
            wire [15:0] cand_2 = ({16{rescue_select[0]}} & un2[16*k +: 16])
                               | ({16{rescue_select[1]}} & un2[64 + 16*k +: 16])
                               | ({16{rescue_select[2]}} & un2[128 + 16*k +: 16]);

            reg  [15:0] value_1;
            reg  [15:0] value_2;
            reg  [19:1] error_1;
            reg  [19:1] error_2;
            reg         present_1;
            reg         present_2;

            // Candidates are taken with the map word, so the difference
            // starts from registers alone
            always @(posedge gclk) begin
                if ((rescue_step == RESCUE_WAIT) & map_valid) begin
                    value_1   <= cand_1;
                    value_2   <= cand_2;
                    present_1 <= (k < count_un1);
                    present_2 <= (k < count_un2);
                end
            end

            // verilator lint_off UNUSEDSIGNAL
            wire [19:0] difference_1 = split_sum({3'b000, value_1, 1'b0}, ~{expect_1[18], expect_1}, 1'b1);
            wire [19:0] difference_2 = split_sum({3'b000, value_2, 1'b0}, ~{expect_2_full[18], expect_2_full}, 1'b1);
            // verilator lint_on UNUSEDSIGNAL

            always @(posedge gclk) begin
                error_1 <= difference_1[19:1];
                error_2 <= difference_2[19:1];
            end

            assign near_rescue[k]     = present_1 & near({error_1, expect_1[0]}, {1'b0, window});
            assign near_rescue[4 + k] = present_2 & near({error_2, expect_1[0]}, {1'b0, window});
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Rescue read
    //--------------------------------------------------------------------------
    // Asked for once the first combination misses the tolerance test, so the
    // read runs beside the rest of the scan. It is dropped if a later
    // combination reaches class 1 before the grant.
    wire first_miss = valid3 & first3 & ~near_first;
    wire class1_known = hit4 | found;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            rescue_step <= RESCUE_OFF;
            resc_req    <= 3'b000;
            resc_addr   <= 8'd0;
        end else if (take) begin
            rescue_step <= RESCUE_OFF;
        end else begin
            case (rescue_step)
                RESCUE_OFF: begin
                    if (first_miss) begin
                        resc_req    <= rescue_select;
                        resc_addr   <= rescue_clamp;
                        rescue_step <= RESCUE_ASK;
                    end
                end

                RESCUE_ASK: begin
                    if (map_grant) begin
                        resc_req    <= 3'b000;
                        rescue_step <= RESCUE_WAIT;
                    end else if (class1_known) begin
                        resc_req    <= 3'b000;
                        rescue_step <= RESCUE_LATE;
                    end
                end

                // The layer registers its grant, so a grant can still arrive in
                // the cycle after the request is dropped. Its data is then taken
                // and ignored.
                RESCUE_LATE: rescue_step <= map_grant ? RESCUE_WAIT : RESCUE_OFF;

                RESCUE_WAIT: begin
                    if (map_valid)
                        rescue_step <= RESCUE_SUM;
                end

                RESCUE_SUM: rescue_step <= RESCUE_DIFF;

                RESCUE_DIFF, RESCUE_DONE: rescue_step <= RESCUE_DONE;

                default: rescue_step <= RESCUE_OFF;
            endcase
        end
    end

    //--------------------------------------------------------------------------
    // Sequencing
    //--------------------------------------------------------------------------
    // No event is taken while a read is outstanding, because its data would
    // be mistaken for the new event's. This also keeps the clock running
    // until the data has arrived.
    wire rescue_open = (rescue_step == RESCUE_ASK)
                     | (rescue_step == RESCUE_LATE)
                     | (rescue_step == RESCUE_WAIT);

    // The last combination may still be in stage 5, where its miss is already
    // known. The first one must have left it, because its position is
    // registered there.
    wire in_flight   = valid1 | valid2 | valid3 | valid4 | first5;
    wire scan_over   = issue_done & ~found & ~in_flight;
    wire verdict     = (rescue_step == RESCUE_DONE);
    wire emit_done   = (state == EMIT) & out_ready;
    reg  [1:0] event_class;

    assign idle = (state == IDLE) & ~rescue_open;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            event_class <= 2'd0;
            out_valid   <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take)
                        state <= (|pair_open_new) ? SCAN : NO_POS;
                end

                SCAN: begin
                    if (valid5 & hit5) begin
                        event_class <= 2'd1;
                        out_valid   <= 1'b1;
                        state       <= EMIT;
                    end else if (scan_over & verdict) begin
                        event_class <= (|near_rescue) ? 2'd3 : 2'd2;
                        out_valid   <= 1'b1;
                        state       <= EMIT;
                    end
                end

                EMIT: begin
                    if (out_ready) begin
                        out_valid <= 1'b0;
                        state     <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    //--------------------------------------------------------------------------
    // Output word and counters
    //--------------------------------------------------------------------------
    assign out_data = {DETECTOR[0], event_class, overlap, out_pair, out_x, out_y, mcp_time};

    assign cnt_resolved    = emit_done | (state == NO_POS);
    assign cnt_class1      = emit_done & (event_class == 2'd1);
    assign cnt_class2      = emit_done & (event_class == 2'd2);
    assign cnt_class3      = emit_done & (event_class == 2'd3);
    assign cnt_no_position = (state == NO_POS);

endmodule
