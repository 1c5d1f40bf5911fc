// Partition unit testbench
module tb_rve_slice;

    localparam PLAN = 8192;
    localparam RING = 16;

    // Clock and ports
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [3:0]  scan_in = 4'd0;
    wire  [3:0]  scan_out;
    logic        cmd_probe_valid = 1'b0;
    logic        cmd_probe_bypass = 1'b0;
    logic [12:0] cmd_probe_index = 13'd0;
    logic        cmd_access_valid = 1'b0;
    logic [12:0] cmd_access_index = 13'd0;
    logic [1:0]  cmd_access_slot = 2'd0;
    logic [7:0]  cmd_sweep_valid = 8'd0;
    logic [1:0]  cmd_sweep_slot = 2'd0;
    logic        cmd_dec_valid = 1'b0;
    logic [1:0]  cmd_dec_slot = 2'd0;
    wire  [15:0] snapshot;
    wire         busy;
    wire         init_done;

    always #5 core_clk = ~core_clk;

    rve_slice dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .cmd_probe_valid  (cmd_probe_valid),
        .cmd_probe_bypass (cmd_probe_bypass),
        .cmd_probe_index  (cmd_probe_index),
        .cmd_access_valid (cmd_access_valid),
        .cmd_access_index (cmd_access_index),
        .cmd_access_slot  (cmd_access_slot),
        .cmd_sweep_valid  (cmd_sweep_valid),
        .cmd_sweep_slot   (cmd_sweep_slot),
        .cmd_dec_valid    (cmd_dec_valid),
        .cmd_dec_slot     (cmd_dec_slot),
        .snapshot         (snapshot),
        .busy             (busy),
        .init_done        (init_done)
    );

    // Views into the banks
    wire [5:0] entries [0:7];
    wire [7:0] bank_full;
    assign entries[0] = dut.g_bank[0].u_bank.entry_valid;
    assign entries[1] = dut.g_bank[1].u_bank.entry_valid;
    assign entries[2] = dut.g_bank[2].u_bank.entry_valid;
    assign entries[3] = dut.g_bank[3].u_bank.entry_valid;
    assign entries[4] = dut.g_bank[4].u_bank.entry_valid;
    assign entries[5] = dut.g_bank[5].u_bank.entry_valid;
    assign entries[6] = dut.g_bank[6].u_bank.entry_valid;
    assign entries[7] = dut.g_bank[7].u_bank.entry_valid;

    function automatic logic [63:0] sram_word(input int bank, input int word);
        case (bank)
            0: sram_word = dut.g_bank[0].u_bank.u_sram.u_ram.mem[word];
            1: sram_word = dut.g_bank[1].u_bank.u_sram.u_ram.mem[word];
            2: sram_word = dut.g_bank[2].u_bank.u_sram.u_ram.mem[word];
            3: sram_word = dut.g_bank[3].u_bank.u_sram.u_ram.mem[word];
            4: sram_word = dut.g_bank[4].u_bank.u_sram.u_ram.mem[word];
            5: sram_word = dut.g_bank[5].u_bank.u_sram.u_ram.mem[word];
            6: sram_word = dut.g_bank[6].u_bank.u_sram.u_ram.mem[word];
            default: sram_word = dut.g_bank[7].u_bank.u_sram.u_ram.mem[word];
        endcase
    endfunction

    // Reference model: the newest value of every word
    logic [63:0] model [0:7][0:255];

    function automatic logic [63:0] apply_access(input logic [63:0] value, input int group, input int slot);
        logic [63:0] result = value;
        if (result[16*group+4*slot +: 4] != 4'd15)
            result[16*group+4*slot +: 4] = result[16*group+4*slot +: 4] + 4'd1;
        return result;
    endfunction

    function automatic logic [63:0] apply_sweep(input logic [63:0] value, input int slot);
        logic [63:0] result = value;
        for (int g = 0; g < 4; g++)
            result[16*g+4*slot +: 4] = 4'd0;
        return result;
    endfunction

    function automatic logic [63:0] apply_dec(input logic [63:0] value, input int group, input int slot);
        logic [63:0] result = value;
        if (result[16*group+4*slot +: 4] != 4'd0)
            result[16*group+4*slot +: 4] = result[16*group+4*slot +: 4] - 4'd1;
        return result;
    endfunction

    // Plan of commands by partition edge
    bit       plan_probe       [0:PLAN-1];
    bit [12:0] plan_probe_index [0:PLAN-1];
    bit       plan_dec         [0:PLAN-1];
    bit [1:0] plan_dec_slot    [0:PLAN-1];
    bit       plan_access      [0:PLAN-1];
    bit [12:0] plan_access_index [0:PLAN-1];
    bit [1:0] plan_access_slot [0:PLAN-1];
    bit [7:0] plan_sweep       [0:PLAN-1];
    bit [1:0] plan_sweep_slot  [0:PLAN-1];

    // Events due at later edges
    bit       access_due   [0:RING-1];
    int       access_bank  [0:RING-1];
    int       access_word  [0:RING-1];
    int       access_group [0:RING-1];
    int       access_slot  [0:RING-1];
    bit [7:0] sweep_due    [0:RING-1];
    int       sweep_word   [0:RING-1][0:7];
    int       sweep_slot   [0:RING-1];
    bit       dec_due      [0:RING-1];
    int       dec_bank     [0:RING-1];
    int       dec_word     [0:RING-1];
    int       dec_group    [0:RING-1];
    int       dec_slot     [0:RING-1];
    bit       dec_drive    [0:RING-1];
    bit [1:0] dec_drive_slot [0:RING-1];
    bit       look_due     [0:RING-1];
    int       look_bank    [0:RING-1];
    int       look_word    [0:RING-1];
    int       look_group   [0:RING-1];
    bit       check_due    [0:RING-1];
    logic [15:0] check_value [0:RING-1];
    bit       history_valid [0:RING-1];
    int       history_bank  [0:RING-1];
    int       history_word  [0:RING-1];
    int       writes_due [0:7];
    int       pointer [0:7];

    int  edge_now = 0;
    int  errors = 0;
    int  test_errors = 0;
    int  snapshots_checked = 0;
    int  bypasses = 0;
    int  sweeps = 0;
    int  sweep_edges = 0;
    bit  random_mode = 1'b0;
    int  random_hot = 0;
    bit [31:0] random_state = 32'h2545F491;
    bit  [7:0] seen_full = 8'd0;

    function automatic int bank_of(input bit [12:0] index);
        return int'(index[12:10]);
    endfunction

    function automatic bit [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int popcount6(input logic [5:0] bits);
        int count = 0;
        for (int i = 0; i < 6; i++)
            count += int'(bits[i]);
        return count;
    endfunction

    // Apply the writes of each edge to the model, then note the snapshot due
    always @(posedge core_clk) begin
        int slot;
        edge_now = edge_now + 1;
        slot = edge_now % RING;
        if (access_due[slot]) begin
            model[access_bank[slot]][access_word[slot]] = apply_access(model[access_bank[slot]][access_word[slot]],
                access_group[slot], access_slot[slot]);
            writes_due[access_bank[slot]]--;
            access_due[slot] = 1'b0;
        end
        for (int b = 0; b < 8; b++) begin
            if (sweep_due[slot][b]) begin
                model[b][sweep_word[slot][b]] = apply_sweep(model[b][sweep_word[slot][b]], sweep_slot[slot]);
                writes_due[b]--;
            end
        end
        sweep_due[slot] = 8'd0;
        if (dec_due[slot]) begin
            model[dec_bank[slot]][dec_word[slot]] = apply_dec(model[dec_bank[slot]][dec_word[slot]],
                dec_group[slot], dec_slot[slot]);
            writes_due[dec_bank[slot]]--;
            dec_due[slot] = 1'b0;
        end
        if (look_due[slot]) begin
            check_value[(edge_now + 1) % RING] = model[look_bank[slot]][look_word[slot]][16*look_group[slot] +: 16];
            check_due[(edge_now + 1) % RING] = 1'b1;
            look_due[slot] = 1'b0;
        end
    end

    // Fill the plan of the coming edge in random mode
    task automatic plan_random(input int coming);
        bit  probe;
        bit  bypass;
        int  probe_bank;
        int  room;
        bit [12:0] index;
        probe = next_random() % 4 != 0;
        bypass = 1'b0;
        probe_bank = -1;
        if (probe) begin
            index[12:10] = (next_random() % 3 == 0) ? 3'(random_hot) : 3'(next_random());
            index[9:2] = 8'(next_random() % 6);
            index[1:0] = 2'(next_random());
            plan_probe[coming] = 1'b1;
            plan_probe_index[coming] = index;
            probe_bank = bank_of(index);
            for (int k = 1; k <= 4; k++) begin
                if (history_valid[(coming - k) % RING] && history_bank[(coming - k) % RING] == probe_bank
                        && history_word[(coming - k) % RING] == int'(index[9:2]))
                    bypass = 1'b1;
            end
            room = 6 - popcount6(entries[probe_bank]) - writes_due[probe_bank];
            if (next_random() % 2 == 0 && room >= 1) begin
                plan_dec[coming] = 1'b1;
                plan_dec_slot[coming] = 2'(next_random());
                writes_due[probe_bank]++;
            end
        end
        if (next_random() % 2 == 0) begin
            index[12:10] = (next_random() % 3 == 0) ? 3'(random_hot) : 3'(next_random());
            index[9:2] = 8'(next_random() % 6);
            index[1:0] = 2'(next_random());
            room = 6 - popcount6(entries[bank_of(index)]) - writes_due[bank_of(index)];
            if ((bypass || bank_of(index) != probe_bank) && room >= 1) begin
                plan_access[coming] = 1'b1;
                plan_access_index[coming] = index;
                plan_access_slot[coming] = 2'(next_random());
                writes_due[bank_of(index)]++;
            end
        end
        plan_sweep_slot[coming] = 2'(random_hot);
        for (int b = 0; b < 8; b++) begin
            bit taken;
            taken = (probe && !bypass && probe_bank == b) || (plan_access[coming] && bank_of(plan_access_index[coming]) == b);
            room = 6 - popcount6(entries[b]) - writes_due[b];
            if (!taken && room >= 1 && next_random() % 4 == 0) begin
                plan_sweep[coming][b] = 1'b1;
                writes_due[b]++;
            end
        end
        if (next_random() % 64 == 0)
            random_hot = int'(next_random() % 8);
    endtask

    // Drive the commands of the coming edge and schedule their effects
    always @(negedge core_clk) begin
        int coming;
        int ring;
        int bank;
        bit bypass;
        coming = edge_now + 1;
        ring = coming % RING;

        if (check_due[edge_now % RING]) begin
            snapshots_checked++;
            if (snapshot !== check_value[edge_now % RING]) begin
                $display("  mismatch at edge %0d: snapshot %h, model %h", edge_now, snapshot, check_value[edge_now % RING]);
                errors++;
            end
            check_due[edge_now % RING] = 1'b0;
        end

        for (int b = 0; b < 8; b++) begin
            if (entries[b] == 6'b111111)
                seen_full[b] = 1'b1;
            if (init_done === 1'b1 && busy !== 1'b1 && entries[b] != 6'd0) begin
                $display("  busy low at edge %0d with bank %0d entries %b", edge_now, b, entries[b]);
                errors++;
            end
        end

        if (random_mode)
            plan_random(coming);

        cmd_probe_valid = 1'b0;
        cmd_probe_bypass = 1'b0;
        cmd_access_valid = 1'b0;
        cmd_sweep_valid = 8'd0;
        cmd_dec_valid = 1'b0;
        history_valid[ring] = 1'b0;

        if (plan_probe[coming]) begin
            bank = bank_of(plan_probe_index[coming]);
            bypass = 1'b0;
            for (int k = 1; k <= 4; k++) begin
                if (history_valid[(coming - k) % RING] && history_bank[(coming - k) % RING] == bank
                        && history_word[(coming - k) % RING] == int'(plan_probe_index[coming][9:2]))
                    bypass = 1'b1;
            end
            bypasses += int'(bypass);
            cmd_probe_valid = 1'b1;
            cmd_probe_bypass = bypass;
            cmd_probe_index = plan_probe_index[coming];
            history_valid[ring] = 1'b1;
            history_bank[ring] = bank;
            history_word[ring] = int'(plan_probe_index[coming][9:2]);
            look_due[(coming + 1) % RING] = 1'b1;
            look_bank[(coming + 1) % RING] = bank;
            look_word[(coming + 1) % RING] = int'(plan_probe_index[coming][9:2]);
            look_group[(coming + 1) % RING] = int'(plan_probe_index[coming][1:0]);
            if (plan_dec[coming]) begin
                dec_drive[(coming + 6) % RING] = 1'b1;
                dec_drive_slot[(coming + 6) % RING] = plan_dec_slot[coming];
                dec_due[(coming + 7) % RING] = 1'b1;
                dec_bank[(coming + 7) % RING] = bank;
                dec_word[(coming + 7) % RING] = int'(plan_probe_index[coming][9:2]);
                dec_group[(coming + 7) % RING] = int'(plan_probe_index[coming][1:0]);
                dec_slot[(coming + 7) % RING] = int'(plan_dec_slot[coming]);
                if (!random_mode)
                    writes_due[bank]++;
            end
        end

        if (plan_access[coming]) begin
            bank = bank_of(plan_access_index[coming]);
            cmd_access_valid = 1'b1;
            cmd_access_index = plan_access_index[coming];
            cmd_access_slot = plan_access_slot[coming];
            access_due[(coming + 3) % RING] = 1'b1;
            access_bank[(coming + 3) % RING] = bank;
            access_word[(coming + 3) % RING] = int'(plan_access_index[coming][9:2]);
            access_group[(coming + 3) % RING] = int'(plan_access_index[coming][1:0]);
            access_slot[(coming + 3) % RING] = int'(plan_access_slot[coming]);
            if (!random_mode)
                writes_due[bank]++;
        end

        // Sweep reads take each bank's word at its own pointer
        if (plan_sweep[coming] != 8'd0) begin
            cmd_sweep_valid = plan_sweep[coming];
            cmd_sweep_slot = plan_sweep_slot[coming];
            sweep_slot[(coming + 3) % RING] = int'(plan_sweep_slot[coming]);
            sweep_edges++;
            for (int b = 0; b < 8; b++) begin
                if (plan_sweep[coming][b]) begin
                    sweep_due[(coming + 3) % RING][b] = 1'b1;
                    sweep_word[(coming + 3) % RING][b] = pointer[b];
                    pointer[b] = (pointer[b] + 1) % 256;
                    sweeps++;
                    if (!random_mode)
                        writes_due[b]++;
                end
            end
        end

        if (dec_drive[ring]) begin
            cmd_dec_valid = 1'b1;
            cmd_dec_slot = dec_drive_slot[ring];
            dec_drive[ring] = 1'b0;
        end
    end

    // Plan helpers
    function automatic bit [12:0] index_of(input int bank, input int word, input int group);
        return {3'(bank), 8'(word), 2'(group)};
    endfunction

    task automatic plan_probe_at(input int at, input bit [12:0] index, input bit dec, input bit [1:0] slot);
        plan_probe[at] = 1'b1;
        plan_probe_index[at] = index;
        plan_dec[at] = dec;
        plan_dec_slot[at] = slot;
    endtask

    task automatic plan_access_at(input int at, input bit [12:0] index, input bit [1:0] slot);
        plan_access[at] = 1'b1;
        plan_access_index[at] = index;
        plan_access_slot[at] = slot;
    endtask

    task automatic plan_sweep_at(input int at, input bit [7:0] banks, input bit [1:0] slot);
        plan_sweep[at] = banks;
        plan_sweep_slot[at] = slot;
    endtask

    // Words that the next sweep reads of a bank will take
    function automatic int sweep_target(input int bank, input int ahead);
        return (pointer[bank] + ahead) % 256;
    endfunction

    task automatic wait_edges(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // Wait until the partition is idle, then compare every SRAM word with the model.
    // A wrong word is copied into the model so that later tests start clean.
    task automatic check_memory(input string name);
        int waited = 0;
        int wrong = 0;
        wait_edges(12);
        while (busy !== 1'b0 && waited < 200) begin
            @(posedge core_clk);
            waited++;
        end
        @(negedge core_clk);
        if (busy !== 1'b0) begin
            $display("  %s: busy still high", name);
            errors++;
        end
        for (int b = 0; b < 8; b++) begin
            for (int w = 0; w < 256; w++) begin
                if (sram_word(b, w) !== model[b][w]) begin
                    if (wrong < 4)
                        $display("  %s: bank %0d word %0d is %h, model %h", name, b, w, sram_word(b, w), model[b][w]);
                    wrong++;
                    model[b][w] = sram_word(b, w);
                end
            end
        end
        errors += wrong;
    endtask

    task automatic report(input string name);
        if (errors == test_errors)
            $display("PASS %s", name);
        else
            $display("FAIL %s (%0d errors)", name, errors - test_errors);
        test_errors = errors;
    endtask

    int swept_banks [5] = '{0, 2, 3, 5, 6};

    initial begin
        int start;
        int base;
        int cycles;
        int word;
        int target [0:7];

        for (int b = 0; b < 8; b++) begin
            writes_due[b] = 0;
            pointer[b] = 0;
            for (int w = 0; w < 256; w++)
                model[b][w] = 64'd0;
        end

        // Reset and init
        $display("reset and init");
        core_rst_n = 1'b0;
        wait_edges(3);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        start = edge_now;
        if (busy !== 1'b1) begin
            $display("  busy low in reset");
            errors++;
        end
        while (init_done !== 1'b1 && edge_now - start < 400)
            @(posedge core_clk);
        cycles = edge_now - start;
        $display("  init_done after %0d edges", cycles);
        if (cycles < 256 || cycles > 260) begin
            $display("  init took %0d edges", cycles);
            errors++;
        end
        check_memory("init to zero");
        report("init to zero");

        // Insert then probe, reading the buffer, the pipeline and the SRAM
        $display("insert then probe");
        base = edge_now + 4;
        plan_access_at(base, index_of(2, 17, 1), 2'd0);
        plan_probe_at(base + 1, index_of(2, 17, 1), 1'b0, 2'd0);
        plan_probe_at(base + 2, index_of(2, 17, 1), 1'b0, 2'd0);
        plan_access_at(base + 3, index_of(2, 17, 1), 2'd0);
        plan_access_at(base + 4, index_of(2, 17, 3), 2'd2);
        plan_probe_at(base + 5, index_of(2, 17, 3), 1'b0, 2'd0);
        plan_probe_at(base + 12, index_of(2, 17, 1), 1'b0, 2'd0);
        plan_probe_at(base + 13, index_of(2, 17, 3), 1'b0, 2'd0);
        wait_edges(20);
        check_memory("insert then probe");
        report("insert then probe");

        // Same word probed back to back, with decrements landing between
        $display("same-word probe bypass");
        base = edge_now + 4;
        for (int i = 0; i < 3; i++)
            plan_access_at(base + i, index_of(4, 9, 2), 2'd1);
        plan_probe_at(base + 8, index_of(4, 9, 2), 1'b1, 2'd1);
        plan_probe_at(base + 9, index_of(4, 9, 2), 1'b1, 2'd1);
        plan_probe_at(base + 10, index_of(4, 9, 0), 1'b0, 2'd0);
        plan_probe_at(base + 13, index_of(4, 9, 2), 1'b1, 2'd1);
        plan_probe_at(base + 17, index_of(4, 9, 2), 1'b0, 2'd0);
        plan_access_at(base + 14, index_of(4, 9, 2), 2'd1);
        plan_probe_at(base + 21, index_of(4, 9, 2), 1'b0, 2'd0);
        plan_probe_at(base + 30, index_of(4, 9, 2), 1'b0, 2'd0);
        wait_edges(40);
        check_memory("same-word probe bypass");
        report("same-word probe bypass");

        // Access and decrement at one edge: one word at 15, at 0 and on two counters, and two words
        $display("access and decrement at one edge");
        base = edge_now + 4;
        for (int i = 0; i < 17; i++)
            plan_access_at(base + i, index_of(1, 200, 0), 2'd3);
        plan_access_at(base + 17, index_of(1, 200, 0), 2'd1);
        plan_probe_at(base + 30, index_of(1, 200, 0), 1'b1, 2'd3);
        plan_access_at(base + 34, index_of(1, 200, 0), 2'd3);
        plan_probe_at(base + 40, index_of(1, 200, 0), 1'b1, 2'd1);
        plan_access_at(base + 44, index_of(1, 200, 2), 2'd1);
        plan_probe_at(base + 50, index_of(1, 200, 0), 1'b1, 2'd1);
        plan_access_at(base + 54, index_of(1, 200, 0), 2'd1);
        plan_access_at(base + 18, index_of(1, 201, 0), 2'd0);
        plan_access_at(base + 19, index_of(1, 201, 0), 2'd0);
        plan_probe_at(base + 60, index_of(1, 201, 0), 1'b1, 2'd0);
        plan_access_at(base + 64, index_of(1, 202, 0), 2'd0);
        plan_probe_at(base + 70, index_of(1, 200, 0), 1'b0, 2'd0);
        plan_probe_at(base + 72, index_of(1, 203, 1), 1'b1, 2'd2);
        plan_access_at(base + 76, index_of(1, 203, 1), 2'd3);
        plan_probe_at(base + 90, index_of(1, 203, 1), 1'b0, 2'd0);
        wait_edges(105);
        check_memory("access and decrement at one edge");
        report("access and decrement at one edge");

        // Fill one bank's buffer while its slot is busy, then drain it, and drain another after the last command
        $display("buffer full and drains");
        base = edge_now + 4;
        for (int i = 0; i < 6; i++)
            plan_access_at(base + i, index_of(5, 100 + i, 1), 2'd1);
        plan_access_at(base + 6, index_of(5, 100, 1), 2'd1);
        plan_probe_at(base + 7, index_of(5, 200, 1), 1'b0, 2'd0);
        plan_probe_at(base + 8, index_of(5, 103, 1), 1'b0, 2'd0);
        plan_probe_at(base + 9, index_of(5, 201, 1), 1'b0, 2'd0);
        plan_access_at(base + 10, index_of(5, 106, 1), 2'd1);
        plan_probe_at(base + 11, index_of(5, 100, 1), 1'b0, 2'd0);
        plan_probe_at(base + 13, index_of(5, 106, 1), 1'b0, 2'd0);
        plan_probe_at(base + 14, index_of(5, 105, 1), 1'b0, 2'd0);
        plan_probe_at(base + 24, index_of(5, 100, 1), 1'b0, 2'd0);
        wait_edges(30);
        for (int i = 0; i < 6; i++)
            plan_access_at(edge_now + 4 + i, index_of(7, 30 + i, 2), 2'd3);
        wait_edges(30);
        if (!seen_full[5]) begin
            $display("  bank 5 buffer never full");
            errors++;
        end
        check_memory("buffer full and drains");
        report("buffer full and drains");

        // Sweep one slot of a word, with a write still pending
        $display("sweep clear");
        base = edge_now + 4;
        word = sweep_target(6, 0);
        for (int g = 0; g < 4; g++) begin
            for (int e = 0; e < 4; e++)
                plan_access_at(base + 4 * g + e, index_of(6, word, g), 2'(e));
        end
        plan_access_at(base + 16, index_of(6, word + 1, 1), 2'd0);
        plan_access_at(base + 17, index_of(6, word + 1, 1), 2'd1);
        plan_sweep_at(base + 18, 8'h40, 2'd2);
        plan_probe_at(base + 19, index_of(6, word, 3), 1'b0, 2'd0);
        plan_probe_at(base + 24, index_of(6, word, 1), 1'b0, 2'd0);
        plan_sweep_at(base + 30, 8'h40, 2'd0);
        plan_probe_at(base + 40, index_of(6, word, 2), 1'b0, 2'd0);
        plan_probe_at(base + 41, index_of(6, word + 1, 1), 1'b0, 2'd0);
        wait_edges(50);
        check_memory("sweep clear");
        report("sweep clear");

        // Sweep reads in several banks at one edge, with decrements and inserts on the swept words around it
        $display("parallel sweeps");
        word = sweeps;
        base = edge_now + 4;
        for (int b = 0; b < 8; b++)
            target[b] = sweep_target(b, 0);
        start = 0;
        foreach (swept_banks[i]) begin
            for (int g = 0; g < 4; g++) begin
                plan_access_at(base + start, index_of(swept_banks[i], target[swept_banks[i]], g), 2'd1);
                plan_access_at(base + start + 1, index_of(swept_banks[i], target[swept_banks[i]], g), 2'd2);
                start += 2;
            end
        end
        plan_access_at(base + start, index_of(0, sweep_target(0, 1), 1), 2'd2);
        plan_access_at(base + start + 1, index_of(0, sweep_target(0, 1), 1), 2'd1);
        plan_access_at(base + start + 2, index_of(0, sweep_target(0, 1), 1), 2'd2);
        cycles = base + start + 12;
        plan_probe_at(cycles - 5, index_of(2, target[2], 3), 1'b1, 2'd1);
        plan_probe_at(cycles - 4, index_of(3, target[3], 0), 1'b1, 2'd1);
        plan_probe_at(cycles - 3, index_of(6, target[6], 2), 1'b1, 2'd2);
        plan_probe_at(cycles - 2, index_of(5, target[5], 1), 1'b0, 2'd0);
        plan_access_at(cycles - 1, index_of(6, target[6], 1), 2'd1);
        plan_sweep_at(cycles, 8'h6D, 2'd2);
        plan_access_at(cycles, index_of(1, 77, 0), 2'd0);
        plan_access_at(cycles + 1, index_of(3, target[3], 2), 2'd3);
        plan_probe_at(cycles + 2, index_of(5, target[5], 1), 1'b0, 2'd0);
        plan_probe_at(cycles + 3, index_of(3, target[3], 2), 1'b0, 2'd0);
        plan_probe_at(cycles + 16, index_of(0, sweep_target(0, 1), 1), 1'b1, 2'd2);
        plan_sweep_at(cycles + 20, 8'h91, 2'd2);
        plan_probe_at(cycles + 28, index_of(0, sweep_target(0, 1), 1), 1'b0, 2'd0);
        plan_probe_at(cycles + 29, index_of(3, target[3], 0), 1'b0, 2'd0);
        plan_probe_at(cycles + 30, index_of(6, target[6], 2), 1'b0, 2'd0);
        wait_edges(cycles + 45 - edge_now);
        check_memory("parallel sweeps");
        if (sweeps - word != 8) begin
            $display("  %0d sweep reads driven, expected 8", sweeps - word);
            errors++;
        end
        report("parallel sweeps");

        // Random traffic under the pending-write bound
        $display("random traffic");
        random_mode = 1'b1;
        wait_edges(2000);
        random_mode = 1'b0;
        check_memory("random traffic");
        $display("  %0d snapshots checked, %0d bypassed probes, %0d sweep reads in %0d edges", snapshots_checked, bypasses, sweeps, sweep_edges);
        report("random traffic");

        if (errors == 0) begin
            $display("PASS rve_slice unit");
            $finish;
        end else begin
            $display("FAIL rve_slice unit (%0d errors)", errors);
            $fatal(1, "rve_slice unit failed");
        end
    end

endmodule
