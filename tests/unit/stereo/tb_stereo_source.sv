// Blob stream source for the stereo bench

module tb_stereo_source #(
    parameter string FILE = "left.hex",
    parameter integer COUNT_WORD = 1,
    parameter integer DEPTH = 16384
) (
    input             clk,
    input             reset,
    input      [31:0] frames_permitted,

    output reg        valid,
    input             ready,
    output reg [1:0]  kind,
    output reg [11:0] line,
    output reg [3:0]  flags,
    output reg [23:0] m00,
    output reg [35:0] m10,
    output reg [35:0] m01,
    output reg [47:0] m20,
    output reg [47:0] m11,
    output reg [47:0] m02,

    output reg [31:0] frames_started,
    output reg [31:0] frames_ended,
    output reg        waiting,
    output reg        finished
);

    reg [267:0] beats [0:DEPTH-1];
    reg [31:0]  summary [0:7];
    string      case_dir;
    integer     count;
    integer     index;
    reg [7:0]   gap;
    reg [3:0]   code;

    initial begin
        valid = 1'b0;
        kind = 2'd0;
        line = 12'd0;
        flags = 4'd0;
        {m00, m10, m01, m20, m11, m02} = 240'd0;
        frames_started = 0;
        frames_ended = 0;
        waiting = 1'b0;
        finished = 1'b0;

        // Load the case
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/unit_stereo/row_depths";
        $readmemh({case_dir, "/summary.hex"}, summary);
        $readmemh({case_dir, "/", FILE}, beats);
        count = summary[COUNT_WORD];

        // Send every beat after its gap, changing inputs on the falling edge
        @(negedge reset);
        for (index = 0; index < count; index = index + 1) begin
            @(negedge clk);
            {gap, code, line, flags, m00, m10, m01, m20, m11, m02} = beats[index];
            repeat (gap)
                @(negedge clk);
            if (code == 4'd3) begin
                waiting = 1'b1;
                while (frames_permitted <= frames_started)
                    @(negedge clk);
                waiting = 1'b0;
                frames_started = frames_started + 1;
            end
            kind = code[1:0];
            valid = 1'b1;
            @(negedge clk);
            while (!accepted)
                @(negedge clk);
            valid = 1'b0;
            if (code == 4'd2)
                frames_ended = frames_ended + 1;
        end
        finished = 1'b1;
    end

    // Note each handshake for the sender
    reg accepted = 1'b0;

    always @(posedge clk)
        accepted <= valid && ready;

endmodule
