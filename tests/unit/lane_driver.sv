//------------------------------------------------------------------------------
// lane_driver.sv : DDR lane stimulus for unit testbenches
//------------------------------------------------------------------------------
module lane_driver #(
    parameter real PERIOD_NS = 10.0
) (
    input  logic       lane_clk,
    output logic [7:0] lane_data,
    output logic       lane_frame
);

    localparam real QUARTER_NS = PERIOD_NS / 4.0;

    // beat: {last beat of a word, frame, data}
    logic [9:0]  beats       [$];
    logic [31:0] words       [$];
    logic [31:0] sent_word   [$];
    real         sent_time   [$];
    int          sent_count  = 0;

    task automatic send_word(input logic [31:0] word);
        beats.push_back({2'b01, word[31:24]});
        beats.push_back({2'b01, word[23:16]});
        beats.push_back({2'b00, word[15:8]});
        beats.push_back({2'b10, word[7:0]});
        words.push_back(word);
    endtask

    // one lane cycle with the given frame beats
    task automatic send_cycle(input logic rise_frame, input logic fall_frame,
                              input logic [7:0] rise_data, input logic [7:0] fall_data);
        beats.push_back({1'b0, rise_frame, rise_data});
        beats.push_back({1'b0, fall_frame, fall_data});
    endtask

    task automatic send_empty(input int cycles);
        repeat (cycles) send_cycle(1'b0, 1'b0, 8'h00, 8'h00);
    endtask

    task automatic wait_done();
        while (beats.size() != 0) @(posedge lane_clk);
        repeat (2) @(posedge lane_clk);
    endtask

    // Beats change a quarter period before the edge that captures them.
    task automatic drive_beat(input logic allowed);
        logic [9:0] beat;
        if (!allowed || beats.size() == 0) begin
            lane_data  = 8'h00;
            lane_frame = 1'b0;
        end else begin
            beat       = beats.pop_front();
            lane_data  = beat[7:0];
            lane_frame = beat[8];
            if (beat[9]) begin
                sent_word.push_back(words.pop_front());
                sent_time.push_back($realtime + QUARTER_NS);
                sent_count++;
            end
        end
    endtask

    // A falling beat is taken only after a rising one, so pairs stay aligned
    // to lane cycles.
    initial begin
        logic pair_open;
        lane_data  = 8'h00;
        lane_frame = 1'b0;
        forever begin
            @(negedge lane_clk);
            #(QUARTER_NS);
            pair_open = (beats.size() != 0);
            drive_beat(1'b1);
            @(posedge lane_clk);
            #(QUARTER_NS);
            drive_beat(pair_open);
        end
    end

endmodule
