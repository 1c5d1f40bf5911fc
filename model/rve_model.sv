// Maipu-RVE reference model

class rve_model;

  localparam int PARTITIONS = 4;
  localparam int INDICES = 8192;
  localparam int SLOTS = 4;
  localparam int INDEX_BITS = 13;
  localparam bit [31:0] EPOCH_LEN_RESET = 32'h0010_0000;
  localparam bit [31:0] EPOCH_LEN_MIN = 32'd4096;
  localparam bit [15:0] ADDRESS_EPOCH_LEN = 16'h0004;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0005;

  // Banks of each partition, 6 to 8
  int banks = 8;

  // Configuration registers and epoch state
  bit [31:0] seed [PARTITIONS];
  bit [31:0] epoch_len;
  bit [1:0] current;
  bit sweep_due;
  int unsigned rotations;

  // Hash matrix rows, built once
  bit [63:0] rows [PARTITIONS][INDEX_BITS];

  // Counters with what the model cannot know of them
  bit [3:0] count [PARTITIONS][INDICES][SLOTS];
  shortint unsigned pending [PARTITIONS][INDICES][SLOTS];
  bit saturated_pending [PARTITIONS][INDICES];
  bit fuzzy [PARTITIONS][INDICES];
  bit unknown [PARTITIONS][INDICES];

  function new();
    for (int p = 0; p < PARTITIONS; p++)
      for (int j = 0; j < INDEX_BITS; j++)
        rows[p][j] = {mix(32 * p + 2 * j + 1), mix(32 * p + 2 * j)};
    reset();
  endfunction

  function void reset();
    foreach (seed[p]) seed[p] = 0;
    epoch_len = EPOCH_LEN_RESET;
    current = 0;
    sweep_due = 0;
    rotations = 0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < INDICES; i++) begin
        for (int e = 0; e < SLOTS; e++) begin
          count[p][i][e] = 0;
          pending[p][i][e] = 0;
        end
        saturated_pending[p][i] = 0;
        fuzzy[p][i] = 0;
        unknown[p][i] = 0;
      end
  endfunction

  // Hash

  static function bit [31:0] mix(bit [31:0] value);
    bit [31:0] x;
    x = value + 32'h9E37_79B9;
    x = (x ^ (x >> 16)) * 32'h85EB_CA6B;
    x = (x ^ (x >> 13)) * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  static function bit [63:0] fold(bit [331:0] key);
    return key[63:0] ^ key[127:64] ^ key[191:128] ^ key[255:192] ^ key[319:256] ^ {52'b0, key[331:320]};
  endfunction

  function bit [12:0] index_of_fold(bit [63:0] folded, int p);
    bit [63:0] seeded;
    bit [12:0] result;
    seeded = folded ^ {seed[p], seed[p]};
    for (int j = 0; j < INDEX_BITS; j++)
      result[j] = ^(rows[p][j] & seeded);
    return result;
  endfunction

  function bit [12:0] index(bit [331:0] key, int p);
    return index_of_fold(fold(key), p);
  endfunction

  function void indices(bit [331:0] key, output bit [12:0] result [PARTITIONS]);
    bit [63:0] folded;
    folded = fold(key);
    for (int p = 0; p < PARTITIONS; p++)
      result[p] = index_of_fold(folded, p);
  endfunction

  function void print_indices(bit [331:0] key);
    bit [12:0] result [PARTITIONS];
    indices(key, result);
    $display("INDEX %0d %0d %0d %0d", result[0], result[1], result[2], result[3]);
  endfunction

  // Find a fold with the given indices in the partitions of partition_mask.
  // Fold bits outside free_bits keep the value of fixed; free bits left over
  // by the equations are drawn at random.
  function bit solve_fold(bit [12:0] target [PARTITIONS], bit [3:0] partition_mask, bit [63:0] free_bits,
                     bit [63:0] fixed, output bit [63:0] folded);
    bit [63:0] matrix [PARTITIONS * INDEX_BITS];
    bit right [PARTITIONS * INDEX_BITS];
    int pivot_column [PARTITIONS * INDEX_BITS];
    int equations;
    int rank;
    bit [63:0] base;
    bit [63:0] pivots;

    // Collect equations on the free bits
    base = fixed & ~free_bits;
    equations = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!partition_mask[p])
        continue;
      for (int j = 0; j < INDEX_BITS; j++) begin
        matrix[equations] = rows[p][j] & free_bits;
        right[equations] = target[p][j] ^ (^(rows[p][j] & (base ^ {seed[p], seed[p]})));
        equations++;
      end
    end

    // Reduce to row echelon form
    rank = 0;
    pivots = 0;
    for (int column = 0; column < 64 && rank < equations; column++) begin
      int found;
      found = -1;
      for (int r = rank; r < equations; r++)
        if (matrix[r][column]) begin
          found = r;
          break;
        end
      if (found < 0)
        continue;
      if (found != rank) begin
        bit [63:0] row_swap;
        bit right_swap;
        row_swap = matrix[found];
        matrix[found] = matrix[rank];
        matrix[rank] = row_swap;
        right_swap = right[found];
        right[found] = right[rank];
        right[rank] = right_swap;
      end
      for (int r = 0; r < equations; r++)
        if (r != rank && matrix[r][column]) begin
          matrix[r] ^= matrix[rank];
          right[r] ^= right[rank];
        end
      pivot_column[rank] = column;
      pivots[column] = 1;
      rank++;
    end
    for (int r = rank; r < equations; r++)
      if (right[r])
        return 0;

    // Draw the free columns, then set each pivot
    folded = base | ({$urandom(), $urandom()} & free_bits & ~pivots);
    for (int r = 0; r < rank; r++)
      folded[pivot_column[r]] = right[r] ^ (^(matrix[r] & folded & ~pivots));
    return 1;
  endfunction

  // Keys and descriptors

  static function bit [331:0] query_key(bit [383:0] descriptor);
    return descriptor[331:0];
  endfunction

  static function bit [331:0] response_key(bit [383:0] descriptor);
    return {descriptor[203:76], descriptor[331:204], descriptor[59:44], descriptor[75:60], descriptor[43:0]};
  endfunction

  static function bit [383:0] query_descriptor(bit [3:0] op, bit [47:0] tag, bit [331:0] key);
    return {op, tag, key};
  endfunction

  static function bit [383:0] response_descriptor(bit [3:0] op, bit [47:0] tag, bit [331:0] key);
    return {op, tag, key[203:76], key[331:204], key[59:44], key[75:60], key[43:0]};
  endfunction

  static function bit [383:0] config_descriptor(bit [3:0] op, bit [47:0] tag, bit [15:0] address, bit [31:0] data,
                                                bit [283:0] filler);
    return {op, tag, address, data, filler};
  endfunction

  // Give a key the fold wanted by changing its low 64 bits
  static function bit [331:0] key_with_fold(bit [331:0] key, bit [63:0] folded);
    key[63:0] ^= fold(key) ^ folded;
    return key;
  endfunction

  // Counter of an index: with fewer than 8 banks the bank field is taken modulo the bank count
  function bit [12:0] counter(bit [12:0] index);
    bit [2:0] bank;
    bank = index[12:10] >= banks ? index[12:10] - 3'(banks) : index[12:10];
    return {bank, index[9:0]};
  endfunction

  // Epochs

  function bit live(bit [1:0] slot, bit [1:0] current_slot);
    bit [1:0] age;
    age = current_slot - slot;
    return age <= 2;
  endfunction

  // Move the live mask; the retired slot is cleared by sweep()
  function void rotate();
    current++;
    rotations++;
    sweep_due = 1;
  endfunction

  function void sweep();
    bit [1:0] retired;
    retired = current + 1;
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < INDICES; i++) begin
        count[p][i][retired] = 0;
        pending[p][i][retired] = 0;
        if (fuzzy[p][i])
          unknown[p][i] = 1;
        fuzzy[p][i] = 0;
      end
    sweep_due = 0;
  endfunction

  // Record

  // Increment the counters of an insert; open marks it as not yet known to have landed
  function void record(bit [12:0] index [PARTITIONS], bit [1:0] slot, bit open, bit slot_uncertain);
    for (int p = 0; p < PARTITIONS; p++) begin
      bit [12:0] i;
      i = counter(index[p]);
      if (count[p][i][slot] == 15) begin
        if (open)
          saturated_pending[p][i] = 1;
      end else
        count[p][i][slot]++;
      if (open)
        pending[p][i][slot]++;
      if (slot_uncertain)
        fuzzy[p][i] = 1;
    end
  endfunction

  // Mark an insert as landed in every partition
  function void settle(bit [12:0] index [PARTITIONS], bit [1:0] slot);
    for (int p = 0; p < PARTITIONS; p++) begin
      bit [12:0] i;
      i = counter(index[p]);
      if (pending[p][i][slot] > 0)
        pending[p][i][slot]--;
      if (pending[p][i][0] + pending[p][i][1] + pending[p][i][2] + pending[p][i][3] == 0)
        saturated_pending[p][i] = 0;
    end
  endfunction

  // Check

  // Oldest live slot with a count above floor, or -1
  function int oldest_live(int p, bit [12:0] index, bit [1:0] current_slot, bit lower);
    bit [12:0] i;
    i = counter(index);
    for (int age = 2; age >= 0; age--) begin
      bit [1:0] slot;
      int value;
      slot = current_slot - 2'(age);
      value = count[p][i][slot];
      if (lower)
        value -= pending[p][i][slot];
      if (value > 0)
        return slot;
    end
    return -1;
  endfunction

  // Outcome of a probe: must_pass and may_pass bound what the block can do.
  // With other_valid the live mask may be either current's or other's.
  function void probe(bit [12:0] index [PARTITIONS], bit other_valid, bit [1:0] other,
                      output bit may_pass, output bit must_pass);
    bit upper;
    bit lower;
    bit touched_unknown;
    upper = 1;
    lower = 1;
    touched_unknown = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      bit upper_match;
      bit lower_match;
      bit [12:0] i;
      i = counter(index[p]);
      upper_match = oldest_live(p, index[p], current, 0) >= 0;
      lower_match = oldest_live(p, index[p], current, 1) >= 0;
      if (other_valid) begin
        upper_match |= oldest_live(p, index[p], other, 0) >= 0;
        lower_match &= oldest_live(p, index[p], other, 1) >= 0;
      end
      if (!upper_match)
        upper = 0;
      if (!lower_match)
        lower = 0;
      if (unknown[p][i])
        touched_unknown = 1;
    end
    may_pass = upper || touched_unknown;
    must_pass = lower && !touched_unknown;
  endfunction

  // Apply the verdict the block gave: a pass decrements the oldest live nonzero counter
  function void commit(bit [12:0] index [PARTITIONS], bit passed, bit other_valid, bit [1:0] other);
    if (!passed)
      return;
    for (int p = 0; p < PARTITIONS; p++) begin
      int slot;
      int other_slot;
      bit [12:0] i;
      i = counter(index[p]);
      slot = oldest_live(p, index[p], current, 0);
      if (other_valid) begin
        other_slot = oldest_live(p, index[p], other, 0);
        if (other_slot != slot)
          fuzzy[p][i] = 1;
        if (slot < 0)
          slot = other_slot;
      end
      if (slot < 0)
        continue;
      if (pending[p][i][slot] > 0 && slot != current)
        fuzzy[p][i] = 1;
      if (saturated_pending[p][i])
        unknown[p][i] = 1;
      count[p][i][slot]--;
    end
  endfunction

  // Configuration registers

  function void write(bit [15:0] address, bit [31:0] data);
    if (address < 4)
      seed[address] = data;
    else if (address == ADDRESS_EPOCH_LEN)
      epoch_len = data < EPOCH_LEN_MIN ? EPOCH_LEN_MIN : data;
  endfunction

  // STATUS carries init done and the current slot; the sweep bit and retry count are the caller's
  function bit [31:0] read(bit [15:0] address);
    if (address < 4)
      return seed[address];
    if (address == ADDRESS_EPOCH_LEN)
      return epoch_len;
    if (address == ADDRESS_STATUS)
      return {29'b0, current, 1'b1};
    return 0;
  endfunction

endclass
