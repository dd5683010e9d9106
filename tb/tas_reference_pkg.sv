`timescale 1ns/1ps

package tas_reference_pkg;

  localparam int TONES = 256;
  localparam int HYPOTHESES = 48;
  localparam int RESERVED_HYP = 63;
  // code 255 is left free, because the MAC reads it as no estimate
  localparam int SNR_LIMIT = 254;

  typedef logic [103:0] tone_word_t;
  typedef logic [15:0] definition_t;

  typedef struct packed {
    logic [5:0] hyp;
    logic [7:0] snr;
  } decision_t;

  int map_entry[256];
  int log_entry[64];

  // operands of the reference, kept here so that no call copies an array
  tone_word_t reference_words[256];
  int reference_sums[48];
  definition_t reference_defs[48];

  int fine_cos[4] = '{1024, 946, 724, 392};
  int fine_sin[4] = '{0, 392, 724, 946};
  int subset_offset[5] = '{0, 0, -12, -19, -24};

  function automatic void load_tables(string directory);
    logic [19:0] map_file[256];
    logic [11:0] log_file[64];
    for (int i = 0; i < 256; i++) map_file[i] = 'x;
    for (int i = 0; i < 64; i++) log_file[i] = 'x;
    $readmemh({directory, "/map_table.memh"}, map_file);
    $readmemh({directory, "/log_table.memh"}, log_file);
    for (int i = 0; i < 256; i++) map_entry[i] = int'(map_file[i]);
    for (int i = 0; i < 64; i++) log_entry[i] = int'(log_file[i]);
    for (int k = 0; k < 256; k++) reference_words[k] = '0;
    for (int h = 0; h < 48; h++) begin
      reference_sums[h] = 0;
      reference_defs[h] = '0;
    end
  endfunction

  function automatic bit tables_valid();
    if (map_entry[0] != 1047552) return 0;
    if (map_entry[255] != 0) return 0;
    for (int i = 1; i < 256; i++)
      if (map_entry[i] > map_entry[i - 1]) return 0;
    if (log_entry[0] != 0) return 0;
    for (int i = 1; i < 64; i++)
      if (log_entry[i] <= log_entry[i - 1]) return 0;
    return 1;
  endfunction

  // 40 log10(p) in quarter dB
  function automatic int log_power(int unsigned power);
    int exponent;
    int fraction;
    if (power == 0) return 0;
    exponent = 0;
    for (int b = 27; b >= 0; b--) begin
      if (power[b]) begin
        exponent = b;
        break;
      end
    end
    if (exponent >= 6) fraction = int'((power >> (exponent - 6)) & 63);
    else fraction = int'((power << (6 - exponent)) & 63);
    return (exponent * 3083 + log_entry[fraction] + 128) >>> 8;
  endfunction

  function automatic int map_index(int snr);
    if (snr < 0) return 0;
    if (snr > 255) return 255;
    return snr;
  endfunction

  function automatic int tone_entry(tone_word_t word, definition_t definition, int tone);
    int real_sum;
    int imag_sum;
    int re;
    int im;
    int coarse_re;
    int coarse_im;
    int rotation;
    int delay;
    int chains;
    int unsigned power;
    int snr;
    real_sum = 0;
    imag_sum = 0;
    chains = 0;
    for (int c = 0; c < 4; c++) begin
      if (definition[c]) begin
        chains++;
        re = int'($signed(word[24 * c +: 12]));
        im = int'($signed(word[24 * c + 12 +: 12]));
        if (c != 0) begin
          delay = int'(definition[4 * c +: 4]);
          rotation = (tone * delay) % 16;
          case (rotation / 4)
            0: begin coarse_re = re; coarse_im = im; end
            1: begin coarse_re = im; coarse_im = -re; end
            2: begin coarse_re = -re; coarse_im = -im; end
            default: begin coarse_re = -im; coarse_im = re; end
          endcase
          re = (coarse_re * fine_cos[rotation % 4] + coarse_im * fine_sin[rotation % 4] + 512) >>> 10;
          im = (coarse_im * fine_cos[rotation % 4] - coarse_re * fine_sin[rotation % 4] + 512) >>> 10;
        end
        real_sum += re;
        imag_sum += im;
      end
    end
    power = int'(real_sum * real_sum + imag_sum * imag_sum);
    snr = log_power(power) + subset_offset[chains] - int'(word[103:96]);
    return map_entry[map_index(snr)];
  endfunction

  function automatic int hypothesis_sum(definition_t definition);
    int sum;
    sum = 0;
    for (int k = 0; k < TONES; k++) sum += tone_entry(reference_words[k], definition, k);
    return sum;
  endfunction

  function automatic int effective_snr(int sum);
    int best;
    best = 0;
    for (int i = 0; i < 256; i++)
      if (longint'(map_entry[i]) * 256 >= longint'(sum)) best = i;
    return best;
  endfunction

  function automatic decision_t pick_winner();
    decision_t result;
    int best_sum;
    int best_hyp;
    best_sum = 0;
    best_hyp = -1;
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (reference_defs[h][3:0] != 0 && (best_hyp < 0 || reference_sums[h] < best_sum)) begin
        best_sum = reference_sums[h];
        best_hyp = h;
      end
    end
    if (best_hyp < 0) begin
      result.hyp = 6'(RESERVED_HYP);
      result.snr = 8'd0;
    end else begin
      result.hyp = 6'(best_hyp);
      result.snr = 8'(effective_snr(best_sum));
    end
    return result;
  endfunction

  // the SNR offset register is a two's-complement byte in quarter dB
  function automatic decision_t apply_offset(decision_t base, logic [7:0] offset);
    decision_t result;
    int total;
    result = base;
    if (base.hyp != 6'(RESERVED_HYP)) begin
      total = int'(base.snr) + int'($signed(offset));
      if (total < 0) result.snr = 8'd0;
      else if (total > SNR_LIMIT) result.snr = 8'(SNR_LIMIT);
      else result.snr = 8'(total);
    end
    return result;
  endfunction

endpackage
