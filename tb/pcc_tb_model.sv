// Scoreboard model of a search, bit-exact to the specification.
package pcc_tb_model;
  import pcc_pkg::*;

  localparam int ARRAY = SLICES * ANTENNAS;
  localparam int FAR_RING = RINGS - 1;
  localparam int WINDOW = 5;

  // COEFFICIENTS
  logic [31:0] coef  [SLICES][RINGS][COEF_WORDS];
  bit          known [SLICES][RINGS][COEF_WORDS];
  bit          stale;

  // ROTATION INDEX, VECTOR AND BANKS
  logic [2:0]  rot_index [SLICES][RINGS][ANGLES][ANTENNAS];
  int          vector_i [ARRAY];
  int          vector_q [ARRAY];
  int          bank_i [SLICES][RINGS][ANGLES];
  int          bank_q [SLICES][RINGS][ANGLES];

  // Loops run over flat indices, which keeps the simulator from unrolling them
  function automatic void forget_all();
    for (int address = 0; address < (COEF_WORDS << 6); address++)
      known[address[5:3]][address[2:0]][address >> 6] = 1'b0;
    stale = 1'b1;
  endfunction

  function automatic bit all_known();
    for (int address = 0; address < (COEF_WORDS << 6); address++)
      if (!known[address[5:3]][address[2:0]][address >> 6]) return 1'b0;
    return 1'b1;
  endfunction

  // Word address {word, slice, ring}
  function automatic void set_coef(logic [9:0] address, logic [31:0] value);
    coef[address[5:3]][address[2:0]][address[9:6]] = value;
    known[address[5:3]][address[2:0]][address[9:6]] = 1'b1;
    stale = 1'b1;
  endfunction

  function automatic void forget_coef(logic [9:0] address);
    known[address[5:3]][address[2:0]][address[9:6]] = 1'b0;
  endfunction

  // ARITHMETIC
  function automatic int scale45(int value);
    return (SCALE_45 * value + 128) >>> 8;
  endfunction

  function automatic void rotate(input int i, input int q, input int k,
                                 output int rot_i, output int rot_q);
    case (k)
      0:       begin rot_i = i;                 rot_q = q;                 end
      1:       begin rot_i = scale45(i - q);    rot_q = scale45(i + q);    end
      2:       begin rot_i = -q;                rot_q = i;                 end
      3:       begin rot_i = scale45(-i - q);   rot_q = scale45(i - q);    end
      4:       begin rot_i = -i;                rot_q = -q;                end
      5:       begin rot_i = scale45(q - i);    rot_q = scale45(-i - q);   end
      6:       begin rot_i = q;                 rot_q = -i;                end
      default: begin rot_i = scale45(i + q);    rot_q = scale45(q - i);    end
    endcase
  endfunction

  function automatic int wrap22(int value);
    return int'(value << 10) >>> 10;
  endfunction

  // PHASE RECURRENCE
  // Seeds x(n) = x0 + n x1 + n(n-1)/2 x2, modulo 2^32 as the slice's additions give them
  function automatic logic [31:0] seed(logic [31:0] first, logic [31:0] step, logic [31:0] second, int n);
    return first + 32'(n) * step + 32'(n * (n - 1) / 2) * second;
  endfunction

  function automatic void build_index();
    for (int index = 0; index < SLICES * RINGS * ANTENNAS; index++) begin
      int          s, r, n;
      logic [31:0] p, d, dd, rounded;
      s = index / (RINGS * ANTENNAS);
      r = (index / ANTENNAS) % RINGS;
      n = index % ANTENNAS;
      p  = seed(coef[s][r][0], coef[s][r][1], coef[s][r][2], n);
      d  = seed(coef[s][r][3], coef[s][r][4], coef[s][r][5], n);
      dd = seed(coef[s][r][6], coef[s][r][7], coef[s][r][8], n);
      for (int a = 0; a < ANGLES; a++) begin
        rounded = p + 32'h1000_0000;
        rot_index[s][r][a][n] = rounded[31:29];
        p = p + d;
        d = d + dd;
      end
    end
    stale = 1'b0;
  endfunction

  // ACCUMULATION
  function automatic void clear_banks();
    for (int index = 0; index < SLICES * RINGS * ANGLES; index++) begin
      bank_i[index / (RINGS * ANGLES)][(index / ANGLES) % RINGS][index % ANGLES] = 0;
      bank_q[index / (RINGS * ANGLES)][(index / ANGLES) % RINGS][index % ANGLES] = 0;
    end
  endfunction

  function automatic void accumulate();
    int table_i [ARRAY][8];
    int table_q [ARRAY][8];
    for (int g = 0; g < ARRAY; g++)
      for (int k = 0; k < 8; k++)
        rotate(vector_i[g], vector_q[g], k, table_i[g][k], table_q[g][k]);
    for (int index = 0; index < SLICES * RINGS * ANGLES; index++) begin
      int s, r, a, sum_i, sum_q;
      s = index / (RINGS * ANGLES);
      r = (index / ANGLES) % RINGS;
      a = index % ANGLES;
      sum_i = 0;
      sum_q = 0;
      for (int n = 0; n < ANTENNAS; n++) begin
        sum_i += table_i[ANTENNAS * s + n][rot_index[s][r][a][n]];
        sum_q += table_q[ANTENNAS * s + n][rot_index[s][r][a][n]];
      end
      bank_i[s][r][a] = wrap22(bank_i[s][r][a] + sum_i);
      bank_q[s][r][a] = wrap22(bank_q[s][r][a] + sum_q);
    end
  endfunction

  // READOUT
  function automatic longint magnitude(int ring, int angle);
    longint total_i, total_q;
    total_i = 0;
    total_q = 0;
    for (int s = 0; s < SLICES; s++) begin
      total_i += bank_i[s][ring][angle];
      total_q += bank_q[s][ring][angle];
    end
    return total_i * total_i + total_q * total_q;
  endfunction

  function automatic bit better(longint m, int angle, int ring,
                                longint best_m, int best_angle, int best_ring);
    if (m != best_m) return m > best_m;
    if (angle != best_angle) return angle < best_angle;
    return ring < best_ring;
  endfunction

  function automatic logic [31:0] result_word(int angle, int ring, int count, longint m);
    int          length;
    longint      mantissa;
    logic [31:0] word;
    length = 0;
    while (length < 64 && (m >> length) != 0) length++;
    mantissa = length == 0 ? 0 : (length >= 11 ? m >> (length - 11) : m << (11 - length));
    word = '0;
    word[6:0]   = 7'(angle);
    word[9:7]   = 3'(ring);
    word[15:10] = 6'(count);
    word[25:16] = 10'(mantissa);
    word[31:26] = 6'(length);
    return word;
  endfunction

  function automatic logic [31:0] search_result(int count);
    longint best_m, m;
    int     best_angle, best_ring, start;

    // far pass
    best_m = magnitude(FAR_RING, 0);
    best_angle = 0;
    for (int a = 1; a < ANGLES; a++) begin
      m = magnitude(FAR_RING, a);
      if (m > best_m) begin
        best_m = m;
        best_angle = a;
      end
    end

    // window
    start = best_angle - 2;
    if (start < 0) start = 0;
    if (start > ANGLES - WINDOW) start = ANGLES - WINDOW;
    best_m = magnitude(0, start);
    best_angle = start;
    best_ring = 0;
    for (int r = 0; r < RINGS; r++) begin
      for (int a = start; a < start + WINDOW; a++) begin
        m = magnitude(r, a);
        if (better(m, a, r, best_m, best_angle, best_ring)) begin
          best_m = m;
          best_angle = a;
          best_ring = r;
        end
      end
    end
    return result_word(best_angle, best_ring, count, best_m);
  endfunction

endpackage
