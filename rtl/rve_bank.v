// Counter bank with pending writes
module rve_bank (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        test_mode,

    input  wire        init_write,
    input  wire [7:0]  init_word,

    input  wire        read,
    input  wire [7:0]  read_word,

    input  wire        access_write,
    input  wire [7:0]  access_word,
    input  wire [63:0] access_value,
    input  wire        dec_write,
    input  wire [7:0]  dec_word,
    input  wire [63:0] dec_value,

    output wire [63:0] read_value,
    output wire        pending
);

    localparam DEPTH = 6;

    integer i;

    // Pending-write buffer
    reg  [DEPTH-1:0] entry_valid;
    wire [7:0]       entry_word  [0:DEPTH-1];
    wire [63:0]      entry_value [0:DEPTH-1];

    // Drain the lowest valid entry into a slot without a read
    reg [DEPTH-1:0] lowest_valid;
    reg [DEPTH-1:0] seen_valid;
    always @* begin
        seen_valid = {DEPTH{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1) begin
            lowest_valid[i] = entry_valid[i] & ~(|seen_valid);
            seen_valid[i] = entry_valid[i];
        end
    end

    wire drain_any = |entry_valid & ~read & ~init_write;
    wire [DEPTH-1:0] drain = lowest_valid & {DEPTH{drain_any}};

    reg [7:0]  drain_word;
    reg [63:0] drain_value;
    always @* begin
        drain_word = 8'd0;
        drain_value = 64'd0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (lowest_valid[i]) begin
                drain_word = drain_word | entry_word[i];
                drain_value = drain_value | entry_value[i];
            end
        end
    end

    // Drive the SRAM
    wire        sram_ce = init_write | read | drain_any;
    wire        sram_we = init_write | drain_any;
    wire [7:0]  sram_addr = init_write ? init_word : (read ? read_word : drain_word);
    wire [63:0] sram_wd = drain_value & {64{~init_write}};
    wire [63:0] sram_rd;

    rve_sram u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (sram_ce),
        .we        (sram_we),
        .addr      (sram_addr),
        .wd        (sram_wd),
        .rd        (sram_rd)
    );

    // Place the writes: join the entry of the same word, else take a free one
    reg [DEPTH-1:0] match_access;
    reg [DEPTH-1:0] match_dec;
    reg [DEPTH-1:0] read_match;
    always @* begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            match_access[i] = entry_valid[i] & access_write & (entry_word[i] == access_word);
            match_dec[i] = entry_valid[i] & dec_write & (entry_word[i] == dec_word);
            read_match[i] = entry_valid[i] & (entry_word[i] == read_word);
        end
    end

    wire [DEPTH-1:0] free = (~entry_valid | drain) & ~match_access & ~match_dec;
    wire need_access = access_write & ~(|match_access);
    wire need_dec = dec_write & ~(|match_dec);

    reg [DEPTH-1:0] lowest_free;
    reg [DEPTH-1:0] highest_free;
    reg [DEPTH-1:0] seen_low;
    reg [DEPTH-1:0] seen_high;
    always @* begin
        seen_low = {DEPTH{1'b0}};
        seen_high = {DEPTH{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1) begin
            lowest_free[i] = free[i] & ~(|seen_low);
            seen_low[i] = free[i];
            highest_free[DEPTH-1-i] = free[DEPTH-1-i] & ~(|seen_high);
            seen_high[DEPTH-1-i] = free[DEPTH-1-i];
        end
    end

    wire [DEPTH-1:0] put_access = match_access | (lowest_free & {DEPTH{need_access}});
    wire [DEPTH-1:0] put_dec = match_dec | (highest_free & {DEPTH{need_dec}});
    wire [DEPTH-1:0] load = put_access | put_dec;
    wire [DEPTH-1:0] valid_next = load | (entry_valid & ~drain);

    assign pending = |entry_valid;

    // Find the read word among the entries as they stand after the edge
    wire read_is_access = read_word == access_word;
    wire read_is_dec = read_word == dec_word;
    wire [DEPTH-1:0] hit_next = (put_access & {DEPTH{read_is_access}})
                              | (put_dec & {DEPTH{read_is_dec}})
                              | (read_match & ~load & ~drain);

    // Update the buffer
    always @(posedge clk) begin
        if (rst)
            entry_valid <= {DEPTH{1'b0}};
        else
            entry_valid <= valid_next;
    end

    genvar n;
    generate
        for (n = 0; n < DEPTH; n = n + 1) begin : g_entry
            reg [7:0]  word;
            reg [63:0] value;
            wire       entry_clk;

            rve_icg u_icg (
                .clk     (clk),
                .en      (load[n]),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (load[n]) begin
                    word <= put_access[n] ? access_word : dec_word;
                    value <= put_access[n] ? access_value : dec_value;
                end
            end

            assign entry_word[n] = word;
            assign entry_value[n] = value;
        end
    endgenerate

    // Note the entry that holds the read word
    reg  [DEPTH-1:0] read_hit;
    wire             hit_clk;

    rve_icg u_icg_hit (
        .clk     (clk),
        .en      (read),
        .test_en (scan_en),
        .gclk    (hit_clk)
    );

    always @(posedge hit_clk) begin
        if (read)
            read_hit <= hit_next;
    end

    // Merge the read data with the buffer
    reg [63:0] buffered;
    always @* begin
        buffered = 64'd0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (read_hit[i])
                buffered = buffered | entry_value[i];
        end
    end

    assign read_value = (|read_hit) ? buffered : sram_rd;

endmodule
