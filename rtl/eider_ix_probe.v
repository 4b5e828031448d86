// Hash probe and map read

module eider_ix_probe (
    input          clk,
    input          data_clk,
    input          reset,
    input          flush,

    input          side_valid,
    input  [11:0]  side_opp,
    input  [11:0]  side_b,
    input  [11:0]  side_c,

    // Write buffer lookups
    output [7:0]   lookup_set,
    input  [3:0]   forward_hit,
    input  [155:0] forward_words,
    output [9:0]   lookup_index,
    input          forward_map_hit,
    input  [59:0]  forward_map_word,

    // Hash macros, way w half h at 2w + h
    output         hash_read,
    output         hash_half,
    output [6:0]   hash_word,
    input  [311:0] hash_rdata,

    // Map macros, bank b half h at 2b + h
    output         map_read,
    output [1:0]   map_bank,
    output         map_half,
    output [6:0]   map_word,
    input  [479:0] map_rdata,

    output         matched,
    output [9:0]   map_index,
    output [59:0]  map_point
);

    function [35:0] mix;
        input [35:0] key;
        reg   [35:0] value;
        begin
            value = key;
            value = value ^ (value << 11);
            value = value ^ (value >> 7);
            value = value ^ (value << 19);
            value = value ^ (value >> 13);
            mix   = value;
        end
    endfunction

    // Keep the valid bits on the free clock
    reg valid0;
    reg valid1;
    reg valid2;
    reg valid3;
    reg valid4;
    reg valid5;
    reg valid6;
    reg valid7;

    always @(posedge clk) begin
        if (reset || flush) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
            valid6 <= 1'b0;
            valid7 <= 1'b0;
        end else begin
            valid0 <= side_valid;
            valid1 <= valid0;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            valid5 <= valid4;
            valid6 <= valid5;
            valid7 <= valid6;
        end
    end

    // Register the key at edge 0
    reg [35:0] key0;

    always @(posedge data_clk) begin
        if (side_b < side_c)
            key0 <= {side_opp, side_b, side_c};
        else
            key0 <= {side_opp, side_c, side_b};
    end

    // Mix the key into set index and signature at edge 1
    reg [7:0]  set1;
    reg [27:0] signature1;
    wire [35:0] mixed = mix(key0);

    always @(posedge data_clk) begin
        set1       <= mixed[7:0];
        signature1 <= mixed[35:8];
    end

    // Register the macro address next to the macros at edge 2
    reg [7:0]  set2;
    reg [27:0] signature2;

    always @(posedge data_clk) begin
        set2       <= set1;
        signature2 <= signature1;
    end

    assign hash_read  = valid2;
    assign hash_half  = set2[7];
    assign hash_word  = set2[6:0];
    assign lookup_set = set2;

    // Read the macros and register the forwarded words at edge 3
    reg         half3;
    reg [27:0]  signature3;
    reg [3:0]   forward3;
    reg [155:0] words3;

    always @(posedge data_clk) begin
        half3      <= set2[7];
        signature3 <= signature2;
        forward3   <= forward_hit;
        words3     <= forward_words;
    end

    // Select and compare within the read cycle
    reg [38:0] way_word [0:3];
    reg [3:0]  hit;
    integer way;

    always @(*) begin
        for (way = 0; way < 4; way = way + 1) begin
            if (forward3[way])
                way_word[way] = words3[way*39 +: 39];
            else if (half3)
                way_word[way] = hash_rdata[(2*way + 1)*39 +: 39];
            else
                way_word[way] = hash_rdata[(2*way)*39 +: 39];
            hit[way] = way_word[way][0] & (way_word[way][28:1] == signature3);
        end
    end

    // Register the hit vector at edge 4
    reg [3:0]  hit4;
    reg [39:0] index4;

    always @(posedge data_clk) begin
        hit4 <= hit;
        for (way = 0; way < 4; way = way + 1)
            index4[way*10 +: 10] <= way_word[way][38:29];
    end

    // Take the map index of a single hit at edge 5
    reg       matched5;
    reg [9:0] index5;
    wire      single = (hit4 == 4'b0001) | (hit4 == 4'b0010)
                     | (hit4 == 4'b0100) | (hit4 == 4'b1000);

    always @(posedge data_clk) begin
        matched5 <= valid4 & single;
        index5   <= ({10{hit4[0]}} & index4[9:0])
                  | ({10{hit4[1]}} & index4[19:10])
                  | ({10{hit4[2]}} & index4[29:20])
                  | ({10{hit4[3]}} & index4[39:30]);
    end

    // Register the map macro address at edge 6
    reg       matched6;
    reg [9:0] index6;

    always @(posedge data_clk) begin
        matched6 <= matched5;
        index6   <= index5;
    end

    assign map_read     = valid6 & matched6;
    assign map_bank     = index6[1:0];
    assign map_half     = index6[9];
    assign map_word     = index6[8:2];
    assign lookup_index = index6;

    // Read the map and register the forwarded word at edge 7
    reg        matched7;
    reg [9:0]  index7;
    reg [2:0]  macro7;
    reg        forward7;
    reg [59:0] word7;

    always @(posedge data_clk) begin
        matched7 <= matched6;
        index7   <= index6;
        macro7   <= {index6[1:0], index6[9]};
        forward7 <= forward_map_hit;
        word7    <= forward_map_word;
    end

    assign matched   = valid7 & matched7;
    assign map_index = index7;
    assign map_point = forward7 ? word7 : map_rdata[macro7*60 +: 60];

`ifndef SYNTHESIS
    // Follow each key beside the pipeline
    reg        check_valid [0:4];
    reg [35:0] check_key [0:3];
    reg [3:0]  check_forward;
    reg [155:0] check_words;
    reg [3:0]  check_hit;
    integer    stage;

    // Give the hits of a key against the words of one read
    function [3:0] hits_of_key;
        input [35:0]  key;
        input [3:0]   forward;
        input [155:0] words;
        input [311:0] rdata;
        reg   [35:0]  value;
        reg   [38:0]  word;
        integer       index;
        begin
            value = mix(key);
            for (index = 0; index < 4; index = index + 1) begin
                word = forward[index] ? words[index*39 +: 39]
                     : rdata[(2*index + value[7])*39 +: 39];
                hits_of_key[index] = word[0] & (word[28:1] == value[35:8]);
            end
        end
    endfunction

    // Take the key at edge 0, the forwarded words at edge 3 and the macro
    // words in the cycle after edge 3
    always @(posedge clk) begin
        if (reset || flush) begin
            for (stage = 0; stage <= 4; stage = stage + 1)
                check_valid[stage] <= 1'b0;
        end else begin
            check_valid[0] <= side_valid;
            for (stage = 1; stage <= 4; stage = stage + 1)
                check_valid[stage] <= check_valid[stage - 1];
        end

        check_key[0]  <= (side_b < side_c) ? {side_opp, side_b, side_c}
                                           : {side_opp, side_c, side_b};
        for (stage = 1; stage <= 3; stage = stage + 1)
            check_key[stage] <= check_key[stage - 1];
        check_forward <= forward_hit;
        check_words   <= forward_words;
        check_hit     <= hits_of_key(check_key[3], check_forward, check_words, hash_rdata);
    end

    // Check the hit vector registered at edge 4 against its own key
    property hit_latency;
        @(posedge clk) disable iff (reset)
        check_valid[4] |-> hit4 == check_hit;
    endproperty

    assert property (hit_latency)
        else $error("probe: hit vector at edge 4 is %b, not the hits %b of its key",
                    $sampled(hit4), $sampled(check_hit));
`endif

endmodule
