module mec_correct #(
  parameter int TAPS = mec_pkg::TAPS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic [3:0][11:0] sample,
  input  logic [3:0][TAPS-1:0][11:0] operand,
  input  logic [3:0][TAPS-1:0][5:0] booth_one,
  input  logic [3:0][TAPS-1:0][5:0] booth_two,
  input  logic [3:0][TAPS-1:0][5:0] booth_negative,
  input  logic [3:0][12:0] negative_sum,
  output logic [3:0][13:0] corrected,
  output logic corrected_valid
);

  localparam int WIDTH = 27;
  localparam int ROWS = 6 * TAPS + 2;
  // sample row, x * 2^14 at bits 25:14 and the booth carries at 12:0
  localparam logic [WIDTH-1:0] SAMPLE_BITS = 27'h3ffdfff;

  // every row is sign extended by inverting its top bit and adding this
  // offset, which also holds the rounding half (2^11) of the result
  localparam int OFFSET = 2 ** 11 - 2 ** 25 - TAPS * 1365 * 2 ** 12;
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(OFFSET);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();
  localparam int CUT = (LEVELS < 5) ? LEVELS : 5;

  // bits that can change at a level, or the constant value of the others
  function automatic logic [ROWS-1:0][WIDTH-1:0] propagate(int target, bit want_value);
    logic [ROWS-1:0][WIDTH-1:0] live;
    logic [ROWS-1:0][WIDTH-1:0] value;
    logic [ROWS-1:0][WIDTH-1:0] next_live;
    logic [ROWS-1:0][WIDTH-1:0] next_value;
    logic [WIDTH-1:0] any;
    logic [WIDTH-1:0] pairs;
    logic [WIDTH-1:0] single;
    logic [WIDTH-1:0] parity;
    logic [WIDTH-1:0] majority;
    logic [WIDTH-1:0] carry_live;
    int count;
    int groups;

    live = '0;
    value = '0;
    live[0] = SAMPLE_BITS;
    for (int index = 1; index < ROWS - 1; index++) begin
      live[index] = WIDTH'(13'h1fff) << (2 * ((index - 1) / TAPS));
    end
    value[ROWS-1] = CONSTANT;
    count = ROWS;

    for (int level = 0; level < target; level++) begin
      next_live = '0;
      next_value = '0;
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        any = live[3*group] | live[3*group+1] | live[3*group+2];
        pairs = (live[3*group] & live[3*group+1]) | (live[3*group] & live[3*group+2]) | (live[3*group+1] & live[3*group+2]);
        single = (live[3*group] ^ live[3*group+1] ^ live[3*group+2]) & ~pairs;
        parity = value[3*group] ^ value[3*group+1] ^ value[3*group+2];
        majority = (value[3*group] & value[3*group+1]) | (value[3*group] & value[3*group+2]) | (value[3*group+1] & value[3*group+2]);
        carry_live = pairs | (single & parity);
        next_live[2*group] = any;
        next_value[2*group] = parity & ~any;
        next_live[2*group+1] = carry_live << 1;
        next_value[2*group+1] = (majority & ~carry_live) << 1;
      end
      for (int spare = 3 * groups; spare < count; spare++) begin
        next_live[spare-groups] = live[spare];
        next_value[spare-groups] = value[spare];
      end
      live = next_live;
      value = next_value;
      count = 2 * groups + count % 3;
    end

    if (want_value) begin
      return value;
    end
    return live;
  endfunction

  // a constant bit needs no flop, and neither does a finished sum bit in a
  // low column that can never carry into the kept result
  function automatic logic [ROWS-1:0][WIDTH-1:0] held_bits();
    logic [ROWS-1:0][WIDTH-1:0] live;
    logic [ROWS-1:0][WIDTH-1:0] value;
    int weight;
    bit carrying;

    live = propagate(CUT, 1'b0);
    value = propagate(CUT, 1'b1);
    carrying = 1'b0;
    for (int position = 0; position < 12; position++) begin
      weight = 0;
      for (int index = 0; index < ROWS; index++) begin
        weight += int'(live[index][position]) + int'(value[index][position]);
      end
      carrying = carrying || weight > 1;
      if (!carrying) begin
        for (int index = 0; index < ROWS; index++) begin
          live[index][position] = 1'b0;
        end
      end
    end
    return live;
  endfunction

  localparam logic [ROWS-1:0][WIDTH-1:0] HELD = held_bits();

  logic reset_n_q;
  logic valid4_q;
  logic [3:0] valid5_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid4_q <= 1'b0;
      valid5_q <= '0;
      corrected_valid <= 1'b0;
    end else begin
      valid4_q <= valid;
      valid5_q <= {4{valid4_q}};
      corrected_valid <= valid5_q[0];
    end
  end

  for (genvar phase = 0; phase < 4; phase++) begin : lane
    logic [WIDTH-1:0] augend;
    logic [WIDTH-1:0] addend;
    logic carry;
    logic [14:0] total_q;

    for (genvar level = 0; level <= LEVELS; level++) begin : tier
      localparam int COUNT = rows_at(level);
      logic [COUNT-1:0][WIDTH-1:0] row;
      logic [COUNT-1:0][WIDTH-1:0] out;

      if (level == 0) begin : leaves
        // the +1 of every negated booth row is summed in negative_sum
        assign row[0] = {1'b0, ~sample[phase][11], sample[phase][10:0], 1'b0, negative_sum[phase]};

        // booth rows, ordered by digit so that rows of equal weight meet early
        for (genvar digit = 0; digit < 6; digit++) begin : digits
          for (genvar tap = 0; tap < TAPS; tap++) begin : taps
            logic [12:0] multiple;
            logic [12:0] partial;
            assign multiple = ({13{booth_one[phase][tap][digit]}} & {operand[phase][tap][11], operand[phase][tap]}) | ({13{booth_two[phase][tap][digit]}} & {operand[phase][tap], 1'b0});
            assign partial = multiple ^ {13{booth_negative[phase][tap][digit]}};
            assign row[1+TAPS*digit+tap] = WIDTH'({~partial[12], partial[11:0]}) << (2 * digit);
          end
        end

        assign row[COUNT-1] = CONSTANT;
      end else begin : compress
        localparam int GROUPS = rows_at(level - 1) / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : adders
          logic [WIDTH-1:0] first;
          logic [WIDTH-1:0] second;
          logic [WIDTH-1:0] third;
          assign first = tier[level-1].out[3*group];
          assign second = tier[level-1].out[3*group+1];
          assign third = tier[level-1].out[3*group+2];
          assign row[2*group] = first ^ second ^ third;
          assign row[2*group+1] = {(first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
        end

        for (genvar spare = 3 * GROUPS; spare < rows_at(level - 1); spare++) begin : passes
          assign row[spare-GROUPS] = tier[level-1].out[spare];
        end
      end

      // stage 4 register
      if (level == CUT) begin : cut
        for (genvar index = 0; index < COUNT; index++) begin : rows
          for (genvar position = 0; position < WIDTH; position++) begin : bits
            if (HELD[index][position]) begin : held
              logic bit_q;
              always_ff @(posedge clk) begin
                bit_q <= row[index][position];
              end
              assign out[index][position] = bit_q;
            end else begin : unheld
              // constant, or a finished low bit that later meets only zeros,
              // so this path folds away in synthesis
              assign out[index][position] = row[index][position];
            end
          end
        end
      end else begin : through
        assign out = row;
      end
    end

    // carry-propagate add, only the bits above 2^12 are kept
    assign augend = tier[LEVELS].out[0];
    assign addend = tier[LEVELS].out[1];

    always_comb begin
      carry = 1'b0;
      for (int position = 0; position < 12; position++) begin
        carry = (augend[position] & addend[position]) | ((augend[position] | addend[position]) & carry);
      end
    end

    // stage 5 register
    always_ff @(posedge clk) begin
      total_q <= augend[WIDTH-1:12] + addend[WIDTH-1:12] + 15'(carry);
    end

    // stage 6, round and saturate, zero on an invalid cycle
    always_ff @(posedge clk) begin
      if (!valid5_q[phase]) begin
        corrected[phase] <= '0;
      end else if (total_q[14] != total_q[13]) begin
        corrected[phase] <= {total_q[14], {13{~total_q[14]}}};
      end else begin
        corrected[phase] <= total_q[13:0];
      end
    end
  end

endmodule
