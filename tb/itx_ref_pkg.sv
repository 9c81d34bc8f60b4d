// ============================================================================
// itx_ref_pkg.sv
// Reference model of the AVS3 inverse transform
// ============================================================================
//
// Kernel values follow IEEE Std 1857.10, Standard for Third Generation Video
// Coding, clause on scaling and transformation, as typed into the AVS3
// Inverse Transform Block specification, sections 3.3 and 3.4.

package itx_ref_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int KERNEL_DCT2   = 0;
  localparam int KERNEL_DST7   = 1;
  localparam int KERNEL_DCT8   = 2;
  localparam int KERNEL_INTRA4 = 3;

  localparam int CTRL_BD10   = 0;
  localparam int CTRL_SEC_EN = 1;
  localparam int CTRL_IST_EN = 2;
  localparam int CTRL_EXP_EN = 3;
  localparam int CTRL_PBT_EN = 4;

  localparam logic [4:0] CTRL_RESET = 5'h1E;

  localparam int DESC_INTRA  = 6;
  localparam int DESC_CHROMA = 7;
  localparam int DESC_SEC_H  = 8;
  localparam int DESC_SEC_V  = 9;
  localparam int DESC_EXP    = 10;
  localparam int DESC_EXP_H  = 11;
  localparam int DESC_EXP_V  = 12;
  localparam int DESC_PBT    = 13;
  localparam int DESC_POS0   = 14;
  localparam int DESC_POS1   = 15;
  localparam int DESC_PARITY = 16;

  // ==========================================================================
  // Distinct kernel magnitudes
  // ==========================================================================

  localparam int C_TABLE [65] = '{
    45, 45, 45, 45, 45, 45, 45, 45, 44, 44, 44, 44, 43, 43, 43, 42, 42, 41, 41, 40,
    40, 39, 39, 38, 38, 37, 36, 36, 35, 34, 34, 33, 32, 31, 30, 30, 29, 28, 27, 26,
    25, 24, 23, 22, 21, 20, 19, 18, 17, 16, 15, 14, 13, 12, 11, 10,  9,  8,  7,  6,
     4,  3,  2,  1,  0};

  localparam int S4_TABLE  [5]  = '{0, 15, 27, 37, 42};
  localparam int S8_TABLE  [9]  = '{0, 8, 16, 23, 30, 35, 39, 42, 44};
  localparam int S16_TABLE [17] = '{0, 4, 8, 13, 17, 20, 24, 28, 31, 34, 36, 39, 41, 42, 43, 44, 45};
  localparam int S32_TABLE [33] = '{
    0, 2, 4, 6, 9, 11, 13, 15, 17, 19, 21, 23, 25, 26, 28, 30, 31, 33, 34, 36,
    37, 38, 39, 40, 41, 42, 43, 43, 44, 44, 45, 45, 45};

  localparam int SEC_MATRIX [4][4] = '{
    '{ 123,  -32,   14,    8},
    '{ -35, -120,   25,   13},
    '{  -8,   30,  123,   19},
    '{  -3,   10,  -22,  126}};

  // A[k][n] of the 4x4 intra luma kernel, frequency k, sample n
  localparam int INTRA4_MATRIX [4][4] = '{
    '{34,  58,  72,  81},
    '{77,  69,  -7, -75},
    '{79, -33, -75,  58},
    '{55, -84,  73, -28}};

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  function automatic int log2_width(logic [16:0] desc);
    if (desc[2:0] < 2 || desc[2:0] > 6)
      return 2;
    return int'(desc[2:0]);
  endfunction

  function automatic int log2_height(logic [16:0] desc);
    if (desc[5:3] < 2 || desc[5:3] > 6)
      return 2;
    return int'(desc[5:3]);
  endfunction

  function automatic bit length_field_error(logic [16:0] desc);
    return (desc[2:0] < 2 || desc[2:0] > 6 || desc[5:3] < 2 || desc[5:3] > 6);
  endfunction

  function automatic int coded_width(logic [16:0] desc);
    return (log2_width(desc) == 6) ? 32 : (1 << log2_width(desc));
  endfunction

  function automatic int coded_height(logic [16:0] desc);
    return (log2_height(desc) == 6) ? 32 : (1 << log2_height(desc));
  endfunction

  function automatic int coef_beat_count(logic [16:0] desc);
    return coded_width(desc) * coded_height(desc) / 4;
  endfunction

  function automatic int res_beat_count(logic [16:0] desc);
    return (1 << log2_width(desc)) * (1 << log2_height(desc)) / 4;
  endfunction

  // ==========================================================================
  // Kernel selection
  // ==========================================================================

  // A 4x4 intra luma TU with SEC_EN takes the 4x4 intra kernel whatever its flags.
  function automatic bit intra4_applies(logic [16:0] desc, logic [4:0] ctrl);
    return desc[DESC_INTRA] && !desc[DESC_CHROMA] && ctrl[CTRL_SEC_EN] &&
           log2_width(desc) == 2 && log2_height(desc) == 2;
  endfunction

  function automatic void select_kernels(input logic [16:0] desc, input logic [4:0] ctrl,
                                         output int horizontal, output int vertical);
    if (intra4_applies(desc, ctrl)) begin
      horizontal = KERNEL_INTRA4;
      vertical   = KERNEL_INTRA4;
    end else if (desc[DESC_CHROMA]) begin
      horizontal = KERNEL_DCT2;
      vertical   = KERNEL_DCT2;
    end else if (log2_width(desc) == 6 || log2_height(desc) == 6) begin
      horizontal = KERNEL_DCT2;
      vertical   = KERNEL_DCT2;
    end else if (desc[DESC_EXP] && ctrl[CTRL_EXP_EN]) begin
      horizontal = desc[DESC_EXP_H] ? KERNEL_DCT8 : KERNEL_DST7;
      vertical   = desc[DESC_EXP_V] ? KERNEL_DCT8 : KERNEL_DST7;
    end else if (desc[DESC_PBT] && !desc[DESC_INTRA] && ctrl[CTRL_PBT_EN]) begin
      horizontal = desc[DESC_POS0] ? KERNEL_DST7 : KERNEL_DCT8;
      vertical   = desc[DESC_POS1] ? KERNEL_DST7 : KERNEL_DCT8;
    end else if (desc[DESC_INTRA] && desc[DESC_PARITY] && ctrl[CTRL_IST_EN]) begin
      horizontal = KERNEL_DST7;
      vertical   = KERNEL_DST7;
    end else begin
      horizontal = KERNEL_DCT2;
      vertical   = KERNEL_DCT2;
    end
  endfunction

  function automatic bit secondary_applies(logic [16:0] desc, logic [4:0] ctrl);
    return desc[DESC_INTRA] && !desc[DESC_CHROMA] && ctrl[CTRL_SEC_EN] &&
           (desc[DESC_SEC_H] || desc[DESC_SEC_V]) && (log2_width(desc) > 2 || log2_height(desc) > 2);
  endfunction

  // ==========================================================================
  // Transform model
  // ==========================================================================

  class itx_model;

    // kernel [type][log2 size][frequency][sample]
    static int kernel_table [4][7][64][64];
    static bit kernel_ready = 0;

    // ========================================================================
    // Entries from the magnitudes
    // ========================================================================

    static function int dct2_entry(int size, int k, int n);
      int i;
      if (k == 0)
        return 32;
      i = (k * (2 * n + 1) * 64 / size) % 256;
      if (i <= 64)
        return C_TABLE[i];
      if (i <= 128)
        return -C_TABLE[128 - i];
      if (i <= 192)
        return -C_TABLE[i - 128];
      return C_TABLE[256 - i];
    endfunction

    static function int sine_magnitude(int size, int j);
      case (size)
        4:       return S4_TABLE[j];
        8:       return S8_TABLE[j];
        16:      return S16_TABLE[j];
        default: return S32_TABLE[j];
      endcase
    endfunction

    // a(N) sin(pi m / (2N+1)), folded onto S_N
    static function int sine_entry(int size, int m);
      int period;
      int odd;
      int folded;
      int sign;
      odd    = 2 * size + 1;
      period = 2 * odd;
      folded = m % period;
      if (folded < 0)
        folded = folded + period;
      sign = 1;
      if (folded >= odd) begin
        folded = folded - odd;
        sign   = -1;
      end
      if (folded > size)
        folded = odd - folded;
      return sign * sine_magnitude(size, folded);
    endfunction

    static function int dst7_entry(int size, int k, int n);
      return sine_entry(size, (2 * k + 1) * (n + 1));
    endfunction

    // cos(pi m / (2M)) = sin(pi ((M - m) / 2) / M) for odd m and M = 2N+1
    static function int dct8_entry(int size, int k, int n);
      return sine_entry(size, ((2 * size + 1) - (2 * k + 1) * (2 * n + 1)) / 2);
    endfunction

    static function void build_kernels();
      int size;
      for (int l = 2; l <= 6; l++) begin
        size = 1 << l;
        for (int k = 0; k < size; k++)
          for (int n = 0; n < size; n++) begin
            kernel_table[KERNEL_DCT2][l][k][n] = dct2_entry(size, k, n);
            if (l <= 5) begin
              kernel_table[KERNEL_DST7][l][k][n] = dst7_entry(size, k, n);
              kernel_table[KERNEL_DCT8][l][k][n] = dct8_entry(size, k, n);
            end
          end
      end
      for (int k = 0; k < 4; k++)
        for (int n = 0; n < 4; n++)
          kernel_table[KERNEL_INTRA4][2][k][n] = INTRA4_MATRIX[k][n];
      kernel_ready = 1;
    endfunction

    // ========================================================================
    // Self-check against the closed forms
    // ========================================================================

    static function int round_away(real value);
      if (value >= 0.0)
        return int'($floor(value + 0.5));
      return -int'($floor(-value + 0.5));
    endfunction

    static function int check_kernels();
      real pi;
      real scale;
      real exact;
      int  size;
      int  errors;
      int  row4 [4][4];
      pi = 3.14159265358979323846;
      errors = 0;
      if (!kernel_ready)
        build_kernels();
      for (int l = 2; l <= 6; l++) begin
        size = 1 << l;
        scale = 32.0 * $sqrt(2.0 * size / (size + 0.5));
        for (int k = 0; k < size; k++)
          for (int n = 0; n < size; n++) begin
            if (k == 0)
              exact = 32.0;
            else
              exact = 32.0 * $sqrt(2.0) * $cos(pi * k * (2 * n + 1) / (2.0 * size));
            if (kernel_table[KERNEL_DCT2][l][k][n] != round_away(exact)) begin
              errors++;
              $display("MODEL DCT-II %0d [%0d][%0d] table %0d closed form %0d", size, k, n,
                       kernel_table[KERNEL_DCT2][l][k][n], round_away(exact));
            end
            if (l <= 5) begin
              exact = scale * $sin(pi * (2 * k + 1) * (n + 1) / (2.0 * size + 1.0));
              if (kernel_table[KERNEL_DST7][l][k][n] != round_away(exact)) begin
                errors++;
                $display("MODEL DST-VII %0d [%0d][%0d] table %0d closed form %0d", size, k, n,
                         kernel_table[KERNEL_DST7][l][k][n], round_away(exact));
              end
              exact = scale * $cos(pi * (2 * k + 1) * (2 * n + 1) / (4.0 * size + 2.0));
              if (kernel_table[KERNEL_DCT8][l][k][n] != round_away(exact)) begin
                errors++;
                $display("MODEL DCT-VIII %0d [%0d][%0d] table %0d closed form %0d", size, k, n,
                         kernel_table[KERNEL_DCT8][l][k][n], round_away(exact));
              end
            end
          end
      end

      // known rows of the 4-point kernels
      row4 = '{'{32, 32, 32, 32}, '{42, 17, -17, -42}, '{32, -32, -32, 32}, '{17, -42, 42, -17}};
      for (int k = 0; k < 4; k++)
        for (int n = 0; n < 4; n++)
          if (kernel_table[KERNEL_DCT2][2][k][n] != row4[k][n])
            errors++;
      if (kernel_table[KERNEL_DST7][2][0][0] != 15 || kernel_table[KERNEL_DST7][2][0][1] != 27 ||
          kernel_table[KERNEL_DST7][2][0][2] != 37 || kernel_table[KERNEL_DST7][2][0][3] != 42)
        errors++;
      return errors;
    endfunction

    // ========================================================================
    // Arithmetic
    // ========================================================================

    static function int clip(longint value, longint low, longint high);
      if (value < low)
        return int'(low);
      if (value > high)
        return int'(high);
      return int'(value);
    endfunction

    // coef is the coded region [row][column], res the residuals [row][column]
    static function void transform(input int coef [32][32], input int log2w, input int log2h,
                                   input int horizontal, input int vertical,
                                   input bit sec_h, input bit sec_v, input int bit_depth,
                                   output int res [64][64]);
      int     width;
      int     height;
      int     wc;
      int     hc;
      int     x    [32][32];
      int     y    [4][4];
      int     t    [64][32];
      longint sum;
      longint low;
      longint high;
      int     shift;

      if (!kernel_ready)
        build_kernels();
      width  = 1 << log2w;
      height = 1 << log2h;
      wc     = (width  > 32) ? 32 : width;
      hc     = (height > 32) ? 32 : height;
      x      = coef;

      // secondary transform, horizontal first
      if (sec_h) begin
        for (int r = 0; r < 4; r++)
          for (int i = 0; i < 4; i++) begin
            sum = 0;
            for (int k = 0; k < 4; k++)
              sum += longint'(SEC_MATRIX[i][k]) * x[r][k];
            y[r][i] = clip((sum + 64) >>> 7, -32768, 32767);
          end
        for (int r = 0; r < 4; r++)
          for (int c = 0; c < 4; c++)
            x[r][c] = y[r][c];
      end
      if (sec_v) begin
        for (int c = 0; c < 4; c++)
          for (int i = 0; i < 4; i++) begin
            sum = 0;
            for (int k = 0; k < 4; k++)
              sum += longint'(SEC_MATRIX[i][k]) * x[k][c];
            y[i][c] = clip((sum + 64) >>> 7, -32768, 32767);
          end
        for (int r = 0; r < 4; r++)
          for (int c = 0; c < 4; c++)
            x[r][c] = y[r][c];
      end

      // column pass
      for (int c = 0; c < wc; c++)
        for (int n = 0; n < height; n++) begin
          sum = 0;
          for (int k = 0; k < hc; k++)
            sum += longint'(kernel_table[vertical][log2h][k][n]) * x[k][c];
          t[n][c] = clip((sum + 16) >>> 5, -32768, 32767);
        end

      // row pass, with the extra bit of both passes of the 4x4 intra kernel,
      // whose entries are twice the scale of the others
      low   = -(longint'(1) << bit_depth);
      high  = (longint'(1) << bit_depth) - 1;
      shift = ((horizontal == KERNEL_INTRA4) ? 22 : 20) - bit_depth;
      for (int r = 0; r < 64; r++)
        for (int m = 0; m < 64; m++)
          res[r][m] = 0;
      for (int n = 0; n < height; n++)
        for (int m = 0; m < width; m++) begin
          sum = 0;
          for (int k = 0; k < wc; k++)
            sum += longint'(kernel_table[horizontal][log2w][k][m]) * t[n][k];
          res[n][m] = clip((sum + (longint'(1) << (shift - 1))) >>> shift, low, high);
        end
    endfunction

    // full path from descriptor and configuration
    static function void transform_tu(input int coef [32][32], input logic [16:0] desc,
                                      input logic [4:0] ctrl, output int res [64][64]);
      int  horizontal;
      int  vertical;
      bit  sec;
      select_kernels(desc, ctrl, horizontal, vertical);
      sec = secondary_applies(desc, ctrl);
      transform(coef, log2_width(desc), log2_height(desc), horizontal, vertical,
                sec && desc[DESC_SEC_H], sec && desc[DESC_SEC_V], ctrl[CTRL_BD10] ? 10 : 8, res);
    endfunction

    // ========================================================================
    // Beat orders
    // ========================================================================

    // strips of four columns, rows in order within a strip
    static function logic [63:0] coef_beat(int coef [32][32], logic [16:0] desc, int beat);
      int strip;
      int row;
      logic [63:0] data;
      strip = beat / coded_height(desc);
      row   = beat % coded_height(desc);
      for (int i = 0; i < 4; i++)
        data[16 * i +: 16] = 16'(coef[row][4 * strip + i]);
      return data;
    endfunction

    // raster order
    static function logic [63:0] res_beat(int res [64][64], logic [16:0] desc, int beat);
      int width;
      int row;
      int column;
      logic [63:0] data;
      width  = 1 << log2_width(desc);
      row    = 4 * beat / width;
      column = (4 * beat) % width;
      for (int i = 0; i < 4; i++)
        data[16 * i +: 16] = 16'(res[row][column + i]);
      return data;
    endfunction

    // residual beats in raster order
    static function void residual_beats(input int coef [32][32], input logic [16:0] desc,
                                        input logic [4:0] ctrl, output logic [63:0] beats [$]);
      int res [64][64];
      transform_tu(coef, desc, ctrl, res);
      beats.delete();
      for (int b = 0; b < res_beat_count(desc); b++)
        beats.push_back(res_beat(res, desc, b));
    endfunction

    // the same with the kernels given, bypassing selection
    static function void direct_beats(input int coef [32][32], input logic [16:0] desc,
                                      input int horizontal, input int vertical, input int bit_depth,
                                      output logic [63:0] beats [$]);
      int res [64][64];
      transform(coef, log2_width(desc), log2_height(desc), horizontal, vertical, 0, 0, bit_depth, res);
      beats.delete();
      for (int b = 0; b < res_beat_count(desc); b++)
        beats.push_back(res_beat(res, desc, b));
    endfunction

    static function int nonzero_count(int coef [32][32]);
      int count;
      count = 0;
      for (int r = 0; r < 32; r++)
        for (int c = 0; c < 32; c++)
          if (coef[r][c] != 0)
            count++;
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Entry points
  // ==========================================================================

  function automatic int check_kernels();
    return itx_model::check_kernels();
  endfunction

  function automatic void coef_position(logic [16:0] desc, int beat, output int row, output int column);
    row    = beat % coded_height(desc);
    column = 4 * (beat / coded_height(desc));
  endfunction
endpackage
