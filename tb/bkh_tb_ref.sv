package bkh_tb_ref;

  import bkh_pkg::*;

  // Software's usual reciprocal is round(32768 / N) for the disc's pixel count.
  function automatic int disc_pixels(int radius);
    int counts [8] = '{1, 1, 5, 9, 13, 21, 29, 37};
    return counts[radius];
  endfunction

  function automatic int usual_reciprocal(int radius);
    return (32768 + disc_pixels(radius) / 2) / disc_pixels(radius);
  endfunction

  // STEPPING
  // A0 and B0 share one arithmetic. B1 keeps none of the stored word under a result of coverage 4,091 or more.
  localparam int OPAQUE_COVERAGE = 4091;
  string stepping = "a0";
  bit opaque_exact = 1'b0;

  // Takes +stepping=a0, b0 or b1, and returns 0 for any other name.
  function automatic bit read_stepping();
    void'($value$plusargs("stepping=%s", stepping));
    opaque_exact = stepping == "b1";
    return stepping == "a0" || stepping == "b0" || stepping == "b1";
  endfunction

  function automatic longint kept_share(int coverage);
    return (opaque_exact && coverage >= OPAQUE_COVERAGE) ? 0 : longint'(4096 - coverage);
  endfunction

  // SETTINGS
  class bkh_settings;
    int width;
    int height;
    int threshold [THRESHOLDS];
    int radius [BINS];
    int reciprocal [BINS];

    function bkh_settings copy();
      bkh_settings other;
      other = new();
      other.width = width;
      other.height = height;
      other.threshold = threshold;
      other.radius = radius;
      other.reciprocal = reciprocal;
      return other;
    endfunction

    static function int below(int limit);
      return limit <= 1 ? 0 : int'($urandom % limit);
    endfunction

    // The shadow set after an APB reset
    static function bkh_settings reset_values();
      bkh_settings settings;
      settings = new();
      settings.width = MIN_WIDTH;
      settings.height = 1;
      settings.threshold = '{default: 0};
      settings.radius = '{default: 0};
      settings.reciprocal = '{default: 0};
      return settings;
    endfunction

    static function bkh_settings usual(int width, int height);
      bkh_settings settings;
      settings = new();
      settings.width = width;
      settings.height = height;
      for (int i = 0; i < THRESHOLDS; i++) begin
        settings.threshold[i] = 64 * (i + 1);
      end
      for (int b = 0; b < BINS; b++) begin
        settings.radius[b] = b / 2;
        settings.reciprocal[b] = usual_reciprocal(settings.radius[b]);
      end
      return settings;
    endfunction

    static function bkh_settings random(int width, int height);
      bkh_settings settings;
      settings = new();
      settings.width = width;
      settings.height = height;
      for (int i = 0; i < THRESHOLDS; i++) begin
        case (below(10))
          0: settings.threshold[i] = 0;
          1: settings.threshold[i] = 1023;
          default: settings.threshold[i] = below(1024);
        endcase
      end
      for (int b = 0; b < BINS; b++) begin
        settings.radius[b] = below(8);
        case (below(12))
          0: settings.reciprocal[b] = 65535;
          1: settings.reciprocal[b] = below(65536);
          2: settings.reciprocal[b] = 0;
          default: settings.reciprocal[b] = usual_reciprocal(settings.radius[b]);
        endcase
      end
      return settings;
    endfunction
  endclass

  // Half-width of row offset dy in the disc, or -1 for a row outside it.
  function automatic int half_width(int radius, int dy);
    int table_h [8][4] = '{
      '{0, -1, -1, -1},
      '{0, -1, -1, -1},
      '{1, 0, -1, -1},
      '{1, 1, -1, -1},
      '{2, 1, 0, -1},
      '{2, 2, 1, -1},
      '{3, 2, 2, 0},
      '{3, 3, 2, 1}
    };
    int size;
    size = dy < 0 ? -dy : dy;
    if (size > (WINDOW_ROWS - 1) / 2) begin
      return -1;
    end
    return table_h[clamped_radius(radius)][size];
  endfunction

  function automatic int clamped_radius(int radius);
    return radius > WINDOW_ROWS ? WINDOW_ROWS : radius;
  endfunction

  // FRONT END
  function automatic int bin_of(bkh_settings settings, int depth);
    int count;
    count = 0;
    for (int i = 0; i < THRESHOLDS; i++) begin
      if (depth >= settings.threshold[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int premultiply(int color, int matte);
    return (color * matte + 127) / 255;
  endfunction

  function automatic int widened_matte(int matte);
    return (matte * 1023 + 127) / 255;
  endfunction

  // EXPECTED OUTPUT OF ONE FRAME
  // Zero results leave the running fields unchanged, so every bin that holds a pixel with coverage is blended
  // from far to near, whichever bins the slices sweep.
  class bkh_expected;
    logic [40:0] word [STRIPES][$];

    function void compute(bkh_settings settings, logic [47:0] pixel []);
      int width;
      int height;
      int stripe_width;
      int bin [];
      int channel [][4];
      longint field [][4];
      longint prefix [][4];
      bit present [BINS];

      width = settings.width;
      height = settings.height;
      stripe_width = width / STRIPES;
      bin = new[width * height];
      channel = new[width * height];
      field = new[width * height];
      prefix = new[height * (width + 1)];
      present = '{default: 0};

      // classify and premultiply
      for (int index = 0; index < width * height; index++) begin
        int matte;
        matte = int'(pixel[index][47:40]);
        bin[index] = bin_of(settings, int'(pixel[index][39:30]));
        channel[index][0] = premultiply(int'(pixel[index][9:0]), matte);
        channel[index][1] = premultiply(int'(pixel[index][19:10]), matte);
        channel[index][2] = premultiply(int'(pixel[index][29:20]), matte);
        channel[index][3] = widened_matte(matte);
        if (matte != 0) begin
          present[bin[index]] = 1'b1;
        end
        for (int c = 0; c < 4; c++) begin
          field[index][c] = 0;
        end
      end

      // far to near
      for (int b = BINS - 1; b >= 0; b--) begin
        int radius;
        if (!present[b]) begin
          continue;
        end
        radius = settings.radius[b];
        for (int y = 0; y < height; y++) begin
          for (int c = 0; c < 4; c++) begin
            prefix[y * (width + 1)][c] = 0;
          end
          for (int x = 0; x < width; x++) begin
            for (int c = 0; c < 4; c++) begin
              prefix[y * (width + 1) + x + 1][c] = prefix[y * (width + 1) + x][c]
                + (bin[y * width + x] == b ? channel[y * width + x][c] : 0);
            end
          end
        end
        for (int y = 0; y < height; y++) begin
          for (int x = 0; x < width; x++) begin
            longint disc [4];
            int result [4];
            disc = '{default: 0};
            for (int dy = -(WINDOW_ROWS - 1) / 2; dy <= (WINDOW_ROWS - 1) / 2; dy++) begin
              int h;
              int first;
              int last;
              h = half_width(radius, dy);
              if (h < 0 || y + dy < 0 || y + dy >= height) begin
                continue;
              end
              first = x - h < 0 ? 0 : x - h;
              last = x + h >= width ? width - 1 : x + h;
              for (int c = 0; c < 4; c++) begin
                disc[c] += prefix[(y + dy) * (width + 1) + last + 1][c] - prefix[(y + dy) * (width + 1) + first][c];
              end
            end
            for (int c = 0; c < 4; c++) begin
              longint scaled;
              scaled = (disc[c] * longint'(settings.reciprocal[b]) + 4096) / 8192;
              result[c] = scaled > 4095 ? 4095 : int'(scaled);
            end
            for (int c = 0; c < 4; c++) begin
              longint blended;
              blended = result[c] + (kept_share(result[3]) * field[y * width + x][c] + 2048) / 4096;
              field[y * width + x][c] = blended > 65535 ? 65535 : blended;
            end
          end
        end
      end

      // final pixels by stripe
      for (int s = 0; s < STRIPES; s++) begin
        word[s].delete();
      end
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          logic [9:0] color [3];
          longint coverage;
          coverage = field[y * width + x][3];
          for (int c = 0; c < 3; c++) begin
            longint value;
            value = coverage == 0 ? 0 : (field[y * width + x][c] * 1023 + coverage / 2) / coverage;
            color[c] = value > 1023 ? 10'd1023 : 10'(value);
          end
          word[x / stripe_width].push_back({x % stripe_width == stripe_width - 1, 10'(y), color[2], color[1], color[0]});
        end
      end
    endfunction
  endclass

endpackage
