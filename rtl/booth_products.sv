// Products of a 12-bit sample and the two bytes of a filter coefficient, in radix-4 Booth digits.
module booth_products (
  input  logic signed [11:0] operand,
  input  logic [15:0]        weight,
  output logic [19:0]        low,     // operand * {1'b0, weight[7:0]}
  output logic [19:0]        high     // operand * signed weight[15:8]
);

  // DIGIT SELECTS
  // One-hot selects of +1, +2, -1 and -2 from three coefficient bits. 3'b111
  // selects zero, not minus zero, so that a zero row needs no correction.
  function automatic logic [3:0] digit_selects(input logic [2:0] bits);
    logic odd;
    logic [3:0] selects;
    odd = bits[1] ^ bits[0];
    selects[0] = !bits[2] && odd;
    selects[1] = !bits[2] && bits[1] && bits[0];
    selects[2] = bits[2] && odd;
    selects[3] = bits[2] && !bits[1] && !bits[0];
    return selects;
  endfunction

  // Row bits of the digit times the operand, inverted for a negative digit.
  // The missing +1 of the negation is added in the next row.
  function automatic logic [12:0] booth_row(input logic [3:0] selects, input logic [11:0] value);
    logic [13:0] extended;
    logic [12:0] row;
    extended = {value[11], value, 1'b0};
    for (int k = 0; k < 13; k++) begin
      row[k] = (selects[0] && extended[k+1]) || (selects[1] && extended[k])
            || (selects[2] && !extended[k+1]) || (selects[3] && !extended[k]);
    end
    return row;
  endfunction

  logic [8:0]  low_bits;
  logic [8:0]  high_bits;
  logic [3:0]  low_selects [4];
  logic [3:0]  high_selects [4];
  logic [12:0] low_rows [4];
  logic [12:0] high_rows [4];
  logic [3:0]  low_negative;
  logic [3:0]  high_negative;

  assign low_bits = {weight[7:0], 1'b0};
  assign high_bits = {weight[15:8], 1'b0};

  for (genvar i = 0; i < 4; i++) begin : g_digit
    assign low_selects[i] = digit_selects(low_bits[2*i +: 3]);
    assign high_selects[i] = digit_selects(high_bits[2*i +: 3]);
    assign low_rows[i] = booth_row(low_selects[i], operand);
    assign high_rows[i] = booth_row(high_selects[i], operand);
    assign low_negative[i] = low_selects[i][3] || low_selects[i][2];
    assign high_negative[i] = high_selects[i][3] || high_selects[i][2];
  end

  // ROW WORDS
  // The sign of each row is extended by the usual constant bits: s s ~s in
  // front of the first row and 1 ~s in front of each later one. The low
  // byte is unsigned, so its fifth row is the operand where weight[7] is set,
  // and that row's offset takes away the 1 in front of the fourth row.
  logic [19:0] low_words [5];
  logic [19:0] high_words [5];
  logic [11:0] top_row;

  assign top_row = {!(operand[11] && weight[7]), operand[10:0] & {11{weight[7]}}};

  always_comb begin
    for (int w = 0; w < 5; w++) begin
      low_words[w] = '0;
      high_words[w] = '0;
    end

    low_words[0][14:0] = {!low_rows[0][12], {2{low_rows[0][12]}}, low_rows[0][11:0]};
    high_words[0][14:0] = {!high_rows[0][12], {2{high_rows[0][12]}}, high_rows[0][11:0]};
    for (int i = 1; i < 4; i++) begin
      low_words[i][2*i-2 +: 16] = {1'b1, !low_rows[i][12], low_rows[i][11:0], 1'b0, low_negative[i-1]};
      high_words[i][2*i-2 +: 16] = {1'b1, !high_rows[i][12], high_rows[i][11:0], 1'b0, high_negative[i-1]};
    end
    low_words[3][19] = 1'b0;
    low_words[4][19:6] = {top_row, 1'b0, low_negative[3]};
    high_words[4][6] = high_negative[3];
  end

  // SUMS
  assign low = low_words[0] + low_words[1] + low_words[2] + low_words[3] + low_words[4];
  assign high = high_words[0] + high_words[1] + high_words[2] + high_words[3] + high_words[4];

endmodule
