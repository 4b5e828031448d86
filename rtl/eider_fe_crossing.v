// Front end crossing FIFO

module eider_fe_crossing (
    input             write_clk,
    input             write_reset,
    input             write_en,
    input      [42:0] write_entry,
    output     [3:0]  write_used,

    input             read_clk,
    input             read_reset,
    input             read_pop,
    output            read_valid,
    output     [42:0] read_entry,

    input             scan_en
);

    // Count the writes in binary and in Gray code
    reg [3:0] write_bin;
    reg [3:0] write_gray;

    wire [3:0] write_bin_next = write_bin + {3'd0, write_en};

    always @(posedge write_clk) begin
        if (write_reset) begin
            write_bin  <= 4'd0;
            write_gray <= 4'd0;
        end else begin
            write_bin  <= write_bin_next;
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    // Store each entry behind its own clock gate
    wire [42:0] storage [0:7];

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_entry
            wire entry_gclk;

            eider_clock_gate u_gate (
                .clk         (write_clk),
                .enable      ((write_en & (write_bin[2:0] == k)) | write_reset),
                .test_enable (scan_en),
                .gclk        (entry_gclk)
            );

            reg [42:0] data;

            always @(posedge entry_gclk) begin
                data <= write_entry;
            end

            assign storage[k] = data;
        end
    endgenerate

    // Count the reads
    reg [3:0] read_bin;
    reg [3:0] read_gray;

    wire [3:0] read_bin_next = read_bin + {3'd0, read_pop};

    always @(posedge read_clk) begin
        if (read_reset) begin
            read_bin  <= 4'd0;
            read_gray <= 4'd0;
        end else begin
            read_bin  <= read_bin_next;
            read_gray <= read_bin_next ^ (read_bin_next >> 1);
        end
    end

    // Pass each pointer to the other clock
    wire [3:0] read_gray_sync;
    wire [3:0] write_gray_sync;

    eider_sync #(
        .WIDTH (4)
    ) u_read_sync (
        .clk   (write_clk),
        .reset (write_reset),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    eider_sync #(
        .WIDTH (4)
    ) u_write_sync (
        .clk   (read_clk),
        .reset (read_reset),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    // Count the entries as the write side sees them
    wire [3:0] read_bin_sync;

    assign read_bin_sync[3] = read_gray_sync[3];
    assign read_bin_sync[2] = read_bin_sync[3] ^ read_gray_sync[2];
    assign read_bin_sync[1] = read_bin_sync[2] ^ read_gray_sync[1];
    assign read_bin_sync[0] = read_bin_sync[1] ^ read_gray_sync[0];

    assign write_used = write_bin - read_bin_sync;

    // Show the oldest entry
    assign read_valid = (read_gray != write_gray_sync);
    assign read_entry = storage[read_bin[2:0]];

endmodule
