package clutha_tb_pkg;
  import clutha_model::*;

  localparam real FOREVER_NS = 1.0e18;

  // The bench sets this while scan_mode is high, when every SRAM enable must be held low.
  // The SRAM models read it, because the macro pins are the only place where that shows.
  bit srams_disabled = 1'b0;

  // RANDOM NUMBERS
  // An own generator keeps every run repeatable from its seed, whatever the simulator.
  class prng;
    longint unsigned state = 64'd1;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 64'd1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // HIT SHAPES
  function automatic hit_t make_hit(int x, int y, int energy, int layer = 0);
    hit_t hit = '0;
    hit.x = 8'(x);
    hit.y = 8'(y);
    hit.energy = 12'(energy);
    hit.layer = 4'(layer);
    return hit;
  endfunction

  function automatic int clamp_cell(real value);
    if (value < 0.0)
      return 0;
    if (value > 255.0)
      return 255;
    return int'(value);
  endfunction

  // a shower track: hits scattered along a straight segment
  function automatic void add_track(prng random, ref hit_t hits[$], input int count, input int energy_low, input int energy_high,
                                    input int spread = 1);
    real x0 = random.range(20, 235);
    real y0 = random.range(20, 235);
    real direction = random.range(0, 6283) / 1000.0;
    real length = random.range(30, 200);
    for (int n = 0; n < count; n++) begin
      real step = length * random.range(0, 1000) / 1000.0;
      int x = clamp_cell(x0 + step * $cos(direction) + random.range(-spread, spread));
      int y = clamp_cell(y0 + step * $sin(direction) + random.range(-spread, spread));
      hits.push_back(make_hit(x, y, random.range(energy_low, energy_high), random.range(0, 15)));
    end
  endfunction

  function automatic void add_noise(prng random, ref hit_t hits[$], input int count, input int energy_low, input int energy_high);
    for (int n = 0; n < count; n++)
      hits.push_back(make_hit(random.range(0, 255), random.range(0, 255), random.range(energy_low, energy_high), random.range(0, 15)));
  endfunction

  function automatic void add_point(ref hit_t hits[$], input int x, input int y, input int energy, input int count);
    for (int n = 0; n < count; n++)
      hits.push_back(make_hit(x, y, energy, n % 16));
  endfunction

  function automatic void shuffle_hits(prng random, ref hit_t hits[$]);
    for (int n = hits.size() - 1; n > 0; n--) begin
      int other = random.range(0, n);
      hit_t kept = hits[n];
      hits[n] = hits[other];
      hits[other] = kept;
    end
  endfunction

  // OFFERS OF THE HIT SOURCE
  typedef struct {
    hit_t hit;
    bit   sof;
    bit   eof;
    int   gap;
  } offer_t;

  // CONTROL HISTORY
  // Each change of the core's copy of a control lands at some unknown time in [t_low, t_high].
  typedef struct {
    real t_low;
    real t_high;
    int  value;
  } change_t;

  class control_track;
    string name = "";
    int reset_value = 0;
    change_t changes [$];

    function new(string name, int reset_value);
      this.name = name;
      this.reset_value = reset_value;
      changes.push_back('{t_low: 0.0, t_high: 0.0, value: reset_value});
    endfunction

    function void add(real t_low, real t_high, int value);
      changes.push_back('{t_low: t_low, t_high: t_high, value: value});
    endfunction

    // changes still waiting for a reset to end get their deadline now
    function void settle(real t_high);
      foreach (changes[n])
        if (changes[n].t_high >= FOREVER_NS)
          changes[n].t_high = t_high;
    endfunction

    // every value that a stage can take in the window [s_low, s_high]
    function void values(real s_low, real s_high, ref int found[$]);
      int first = 0;
      found.delete();
      foreach (changes[n])
        if (changes[n].t_high < s_low)
          first = n;
      for (int n = first; n < changes.size(); n++)
        if (n == first || changes[n].t_low <= s_high) begin
          bit known = 0;
          foreach (found[m])
            if (found[m] == changes[n].value)
              known = 1;
          if (!known)
            found.push_back(changes[n].value);
        end
    endfunction
  endclass

  // FRAME EXPECTATION
  class frame_expect;
    int number = 0;
    hit_t hits [$];
    real t_open = 0.0;
    real t_close = 0.0;
    longint open_cycle = 0;
    longint close_cycle = 0;
    real t_handover = 0.0;
    frame_result results [$];
    int hit_thr [$];
    int peak_thr [$];
    int spare [$];
    snapshot_t snapshot = '0;
    int received = 0;
    bit counters_checked = 0;

    function int most_lines();
      int most = 0;
      foreach (results[n])
        if (results[n].lines > most)
          most = results[n].lines;
      return most;
    endfunction

    function int fewest_lines();
      int fewest = PEAKS_MAX + 1;
      foreach (results[n])
        if (results[n].lines < fewest)
          fewest = results[n].lines;
      return fewest;
    endfunction

    function bit can_be_complete();
      foreach (results[n])
        if (results[n].lines == received)
          return 1;
      return 0;
    endfunction

    function void keep_complete();
      frame_result kept [$];
      foreach (results[n])
        if (results[n].lines == received)
          kept.push_back(results[n]);
      results = kept;
    endfunction

    // keeps the results that continue with this record, and tells whether any did
    function bit take_record(bit [255:0] record);
      frame_result kept [$];
      foreach (results[n])
        if (results[n].lines > received && results[n].record[received] == record)
          kept.push_back(results[n]);
      if (kept.size() == 0)
        return 0;
      results = kept;
      received++;
      return 1;
    endfunction

    function bit take_counters(int clusters, int satvotes);
      frame_result kept [$];
      foreach (results[n])
        if (results[n].lines == clusters && results[n].satvotes == satvotes)
          kept.push_back(results[n]);
      if (kept.size() == 0)
        return 0;
      results = kept;
      return 1;
    endfunction
  endclass

endpackage
