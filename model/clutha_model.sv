package clutha_model;

  // SIZES
  localparam int ANGLES = 16;
  localparam int OFFSETS = 256;
  localparam int FRAME_HITS = 512;
  localparam int BIN_MAX = 65535;
  localparam int PEAKS_MAX = 6;

  // RESET VALUES OF THE CONTROLS
  localparam bit [15:0] PEAK_THR_RESET = 16'h0800;
  localparam bit [15:0] HIT_THR_RESET = 16'h0000;
  localparam bit [15:0] SPARE_RESET = 16'h0000;

  typedef struct packed {
    bit [3:0]  layer;
    bit [11:0] energy;
    bit [7:0]  y;
    bit [7:0]  x;
  } hit_t;

  typedef struct packed {
    bit [15:0] value;
    bit [3:0]  angle;
    bit [7:0]  offset;
  } line_t;

  typedef struct packed {
    bit [36:0] syy;
    bit [36:0] sxy;
    bit [36:0] sxx;
    bit [28:0] sy;
    bit [28:0] sx;
    bit [20:0] s0;
  } sums_t;

  typedef struct packed {
    bit [15:0] satvotes;
    bit [15:0] clusters;
    bit [15:0] dropped;
    bit [15:0] hits;
    bit [15:0] frames;
  } snapshot_t;

  // OFFSET FUNCTION
  function automatic int cosine(int angle);
    case (angle)
      0:       return 181;
      1:       return 178;
      2:       return 167;
      3:       return 150;
      4:       return 128;
      5:       return 101;
      6:       return 69;
      7:       return 35;
      8:       return 0;
      9:       return -35;
      10:      return -69;
      11:      return -101;
      12:      return -128;
      13:      return -150;
      14:      return -167;
      default: return -178;
    endcase
  endfunction

  function automatic int sine(int angle);
    case (angle)
      0:       return 0;
      1:       return 35;
      2:       return 69;
      3:       return 101;
      4:       return 128;
      5:       return 150;
      6:       return 167;
      7:       return 178;
      8:       return 181;
      9:       return 178;
      10:      return 167;
      11:      return 150;
      12:      return 128;
      13:      return 101;
      14:      return 69;
      default: return 35;
    endcase
  endfunction

  function automatic int offset_of(int angle, int x, int y);
    int c = cosine(angle);
    int u = (c >= 0) ? x : 255 - x;
    int magnitude = (c >= 0) ? c : -c;
    return (u * magnitude + y * sine(angle)) >> 8;
  endfunction

  // RANK ORDER
  // a ranks above b: higher value, or equal value and lower bin index 16 r + k
  function automatic bit ranks_above(int value_a, int index_a, int value_b, int index_b);
    return (value_a > value_b) || (value_a == value_b && index_a < index_b);
  endfunction

  // CLUSTER RECORD
  function automatic bit [255:0] record_of(sums_t sums, line_t line, int index, int frame_number);
    bit [255:0] record = '0;
    record[20:0] = sums.s0;
    record[49:21] = sums.sx;
    record[78:50] = sums.sy;
    record[115:79] = sums.sxx;
    record[152:116] = sums.sxy;
    record[189:153] = sums.syy;
    record[197:190] = line.offset;
    record[201:198] = line.angle;
    record[204:202] = 3'(index);
    record[223:208] = line.value;
    record[239:224] = 16'(frame_number);
    return record;
  endfunction

  function automatic string record_text(bit [255:0] record);
    return $sformatf("frame %0d line %0d angle %0d offset %0d peak %0d S0 %0d SX %0d SY %0d SXX %0d SXY %0d SYY %0d pad %0h/%0h",
                     record[239:224], record[204:202], record[201:198], record[197:190], record[223:208],
                     record[20:0], record[49:21], record[78:50], record[115:79], record[152:116], record[189:153],
                     record[207:205], record[255:240]);
  endfunction

  // FRAME RESULT
  class frame_result;
    int frame_number;
    int hits;
    int satvotes;
    int lines;
    int candidates;
    line_t line [PEAKS_MAX];
    sums_t sums [PEAKS_MAX];
    bit [255:0] record [PEAKS_MAX];

    function bit same_as(frame_result other);
      if (other.lines != lines || other.satvotes != satvotes)
        return 0;
      for (int j = 0; j < lines; j++)
        if (other.record[j] != record[j])
          return 0;
      return 1;
    endfunction

    function bit has_line(int angle, int offset);
      for (int j = 0; j < lines; j++)
        if (line[j].angle == angle && line[j].offset == offset)
          return 1;
      return 0;
    endfunction
  endclass

  // FRAME FUNCTION
  // cut is the distance cut of the B stepping (SPARE bits 7:0), 0 gives the A behaviour
  class frame_model #(int NUM_PEAKS = 4);
    bit [15:0] bin_value [ANGLES][OFFSETS];

    function frame_result run(const ref hit_t hits[$], input int hit_thr, input int peak_thr, input int cut, input int frame_number);
      frame_result result = new;
      int energy [$];
      line_t found [$];

      result.frame_number = frame_number;
      result.hits = hits.size();
      result.satvotes = 0;

      // energy threshold
      foreach (hits[h])
        energy.push_back((hits[h].energy < hit_thr[11:0]) ? 0 : int'(hits[h].energy));

      // votes
      foreach (bin_value[k, r])
        bin_value[k][r] = '0;
      foreach (hits[h])
        for (int k = 0; k < ANGLES; k++) begin
          int r = offset_of(k, hits[h].x, hits[h].y);
          int sum = int'(bin_value[k][r]) + energy[h];
          if (sum > BIN_MAX) begin
            bin_value[k][r] = 16'(BIN_MAX);
            result.satvotes++;
          end else
            bin_value[k][r] = 16'(sum);
        end

      // candidates
      for (int r = 0; r < OFFSETS; r++)
        for (int k = 0; k < ANGLES; k++) begin
          int value = bin_value[k][r];
          bit peak = (value >= peak_thr) && (value >= 1);
          for (int dr = -1; dr <= 1 && peak; dr++)
            for (int dk = -1; dk <= 1 && peak; dk++) begin
              int nr = r + dr;
              int nk = k + dk;
              if ((dr != 0 || dk != 0) && nr >= 0 && nr < OFFSETS && nk >= 0 && nk < ANGLES)
                if (!ranks_above(value, 16 * r + k, bin_value[nk][nr], 16 * nr + nk))
                  peak = 0;
            end
          if (peak)
            found.push_back('{value: 16'(value), angle: 4'(k), offset: 8'(r)});
        end
      result.candidates = found.size();

      // top K, best first
      found.sort() with (int'(item.value) * 4096 + (4095 - (16 * int'(item.offset) + int'(item.angle))));
      found.reverse();
      result.lines = (found.size() < NUM_PEAKS) ? found.size() : NUM_PEAKS;
      for (int j = 0; j < result.lines; j++) begin
        result.line[j] = found[j];
        result.sums[j] = '0;
      end

      // refit
      if (result.lines > 0)
        foreach (hits[h]) begin
          int best = 0;
          int nearest = 1 << 30;
          longint e = energy[h];
          longint x = hits[h].x;
          longint y = hits[h].y;
          for (int j = 0; j < result.lines; j++) begin
            int distance = offset_of(result.line[j].angle, hits[h].x, hits[h].y) - int'(result.line[j].offset);
            if (distance < 0)
              distance = -distance;
            if (distance < nearest) begin
              nearest = distance;
              best = j;
            end
          end
          if (cut == 0 || nearest <= cut) begin
            result.sums[best].s0 += 21'(e);
            result.sums[best].sx += 29'(e * x);
            result.sums[best].sy += 29'(e * y);
            result.sums[best].sxx += 37'(e * x * x);
            result.sums[best].sxy += 37'(e * x * y);
            result.sums[best].syy += 37'(e * y * y);
          end
        end

      for (int j = 0; j < result.lines; j++)
        result.record[j] = record_of(result.sums[j], result.line[j], j, frame_number);
      return result;
    endfunction
  endclass

  // FRAME RULES
  typedef enum int {HIT_DROPPED, HIT_OPENS, HIT_STORED} hit_fate_t;

  class frame_rules;
    bit open;
    hit_t hits [$];
    int dropped;
    int opened;

    function new();
      clear();
    endfunction

    function void clear();
      open = 0;
      hits.delete();
      dropped = 0;
      opened = 0;
    endfunction

    // returns the fate of one transfer; closed tells that it ended the open frame
    function hit_fate_t take(bit sof, bit eof, hit_t hit, output bit closed);
      closed = 0;
      if (!open) begin
        if (!sof) begin
          dropped++;
          return HIT_DROPPED;
        end
        open = 1;
        opened++;
        hits.delete();
        hits.push_back(hit);
        closed = eof;
        open = !eof;
        return HIT_OPENS;
      end
      closed = eof;
      open = !eof;
      if (hits.size() < FRAME_HITS) begin
        hits.push_back(hit);
        return HIT_STORED;
      end
      dropped++;
      return HIT_DROPPED;
    endfunction

    // counter snapshot sent at a hand-over; the drop count restarts
    function snapshot_t snapshot(int frames_handed, int stored, frame_result result);
      snapshot_t counters;
      counters.frames = 16'(frames_handed);
      counters.hits = 16'(stored);
      counters.dropped = (dropped > BIN_MAX) ? 16'(BIN_MAX) : 16'(dropped);
      counters.clusters = 16'(result.lines);
      counters.satvotes = (result.satvotes > BIN_MAX) ? 16'(BIN_MAX) : 16'(result.satvotes);
      dropped = 0;
      return counters;
    endfunction
  endclass

endpackage
