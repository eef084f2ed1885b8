`ifndef GRD_TB_PKG_SV
`define GRD_TB_PKG_SV

package grd_tb_pkg;

  localparam int TILE = 32;
  localparam int BEATS = 512;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_WINDOW = 12'h008;
  localparam bit [11:0] ADDR_KSCALE = 12'h00C;
  localparam bit [11:0] ADDR_PSHIFT = 12'h010;
  localparam bit [11:0] ADDR_KERNEL = 12'h400;

  // arithmetic of the reference model

  function automatic longint sat32(longint value);
    if (value > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return value;
  endfunction

  function automatic int density_weight(int data, int density);
    longint product;
    product = longint'(data) * longint'(density) + 64'sd32768;
    return int'(product >>> 16);
  endfunction

  function automatic int product_weight(int weight_x, int weight_y);
    longint product;
    product = longint'(weight_x) * longint'(weight_y) + 64'sd32768;
    return int'(product >>> 16);
  endfunction

  function automatic int scaled(int weighted, int wxy, int pshift);
    longint product;
    longint rounding;
    rounding = (pshift > 0) ? (64'sd1 <<< (pshift - 1)) : 64'sd0;
    product = longint'(weighted) * longint'(wxy) + rounding;
    return int'(sat32(product >>> pshift));
  endfunction

  function automatic int tap_weight(int distance, int half, int kscale, logic [31:0] entries[256]);
    int product;
    int index;
    int interp;
    int value;
    int slope;
    int weight;
    product = distance * kscale;
    index = product >>> 17;
    interp = (product >>> 8) & 511;
    if (distance >= 512 * half || index >= 256) begin
      return 0;
    end
    value = int'(entries[index][15:0]);
    slope = int'(signed'(entries[index][31:16]));
    weight = value + ((slope * interp + 256) >>> 9);
    if (weight < 0) begin
      weight = 0;
    end
    if (weight > 65535) begin
      weight = 65535;
    end
    return weight;
  endfunction

  function automatic int window_origin(int coord, bit size6);
    int half;
    half = size6 ? 3 : 2;
    return (coord >>> 9) - half + 1;
  endfunction

  function automatic int window_weight(int coord, bit size6, int kscale, int tap, logic [31:0] entries[256]);
    int half;
    int distance;
    half = size6 ? 3 : 2;
    distance = (coord & 511) + 512 * (half - 1 - tap);
    if (distance < 0) begin
      distance = -distance;
    end
    return tap_weight(distance, half, kscale, entries);
  endfunction

  function automatic bit [95:0] sample_word(int data_re, int data_im, int density, int kx, int ky, int tag, bit last);
    bit [95:0] word;
    word = '0;
    word[21:0] = data_re[21:0];
    word[43:22] = data_im[21:0];
    word[59:44] = density[15:0];
    word[73:60] = kx[13:0];
    word[87:74] = ky[13:0];
    word[94:88] = tag[6:0];
    word[95] = last;
    return word;
  endfunction

  // one tile as the hub and the scoreboard see it

  class tile_record;
    int number;
    int tag;
    bit [95:0] samples[$];
    int offered;
    int sent;
    bit closed;
    bit size6;
    int kscale;
    int pshift;
    int sums_re[TILE * TILE];
    int sums_im[TILE * TILE];
    int file_tile;
    longint open_cycle;
    longint drain_cycle;

    function new(int number, int tag);
      this.number = number;
      this.tag = tag;
      offered = 0;
      sent = 0;
      closed = 0;
      size6 = 0;
      kscale = 0;
      pshift = 0;
      file_tile = -1;
      open_cycle = 0;
      drain_cycle = -1;
      foreach (sums_re[i]) begin
        sums_re[i] = 0;
        sums_im[i] = 0;
      end
    endfunction

    function void spread(bit [95:0] word, logic [31:0] entries[256]);
      int weighted_re;
      int weighted_im;
      int x0;
      int y0;
      int width;
      int weights_x[6];
      int weights_y[6];
      int wxy;
      int column;
      int row;
      int place;
      width = size6 ? 6 : 4;
      weighted_re = density_weight(int'(signed'(word[21:0])), int'(word[59:44]));
      weighted_im = density_weight(int'(signed'(word[43:22])), int'(word[59:44]));
      x0 = window_origin(int'(word[73:60]), size6);
      y0 = window_origin(int'(word[87:74]), size6);
      for (int tap = 0; tap < width; tap++) begin
        weights_x[tap] = window_weight(int'(word[73:60]), size6, kscale, tap, entries);
        weights_y[tap] = window_weight(int'(word[87:74]), size6, kscale, tap, entries);
      end
      for (int k = 0; k < width; k++) begin
        for (int j = 0; j < width; j++) begin
          column = x0 + j;
          row = y0 + k;
          if (column >= 0 && column < TILE && row >= 0 && row < TILE) begin
            wxy = product_weight(weights_x[j], weights_y[k]);
            place = row * TILE + column;
            sums_re[place] = int'(sat32(longint'(sums_re[place]) + longint'(scaled(weighted_re, wxy, pshift))));
            sums_im[place] = int'(sat32(longint'(sums_im[place]) + longint'(scaled(weighted_im, wxy, pshift))));
          end
        end
      end
    endfunction

    function bit [127:0] beat(int number);
      int place;
      place = (number / 16) * TILE + 2 * (number % 16);
      return {sums_im[place + 1], sums_re[place + 1], sums_im[place], sums_re[place]};
    endfunction
  endclass

endpackage

`endif
