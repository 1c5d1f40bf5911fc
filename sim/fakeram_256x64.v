// Simulation model of fakeram_256x64

// Enable record of every instance, read by the testbench's SRAM check
package rve_sram_use;

  // One entry a macro in each array, because some simulators take no unpacked structs
  string names [$];
  bit enabled [$];
  bit write [$];
  bit [7:0] address [$];
  longint edges [$];

  function automatic int enter(string name);
    names.push_back(name);
    enabled.push_back(0);
    write.push_back(0);
    address.push_back(0);
    edges.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void sample(int id, bit is_enabled, bit is_write, bit [7:0] word);
    enabled[id] = is_enabled;
    write[id] = is_write;
    address[id] = word;
    edges[id]++;
  endfunction

endpackage

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 64;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0]       rd_out;
    input      [ADDR_WIDTH-1:0] addr_in;
    input                       we_in;
    input      [BITS-1:0]       wd_in;
    input                       clk;
    input                       ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    integer word;
    integer use_id;

    import rve_sram_use::enter, rve_sram_use::sample;

    initial use_id = enter($sformatf("%m"));

`ifdef FAKERAM_HOLD_READ
    // Start the array and the read data at random when a seed is given, because the macro's bit cells and output
    // latches power up holding some value and no reset reaches them. Each instance draws from the seed and its name.
    initial begin : start_random
        integer seed;
        integer entry;
        string name;
        name = $sformatf("%m");
        if ($value$plusargs("sram_start_seed=%d", seed)) begin
            foreach (name[position])
                seed = seed * 31 + int'(name[position]);
            rd_out = {$urandom(seed), $urandom()};
            for (entry = 0; entry < WORD_DEPTH; entry = entry + 1)
                mem[entry] = {$urandom(), $urandom()};
        end
    end
`endif

    // Record the pins of every edge; an unknown enable counts as enabled
    always @(posedge clk)
        sample(use_id, ce_in !== 1'b0, we_in === 1'b1, addr_in);

    // A write replaces the word, unlike the kit's model, which ORs it in.
    // An unknown enable, write enable or address spoils the whole array.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            // The power run holds the read data, as the macro does, so that a disabled cycle toggles nothing.
            // Other runs drive X instead, so that the bench catches a design that uses a disabled macro's output.
`ifndef FAKERAM_HOLD_READ
            rd_out <= {BITS{1'bx}};
`endif
        end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
            for (word = 0; word < WORD_DEPTH; word = word + 1)
                mem[word] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
        end else begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
