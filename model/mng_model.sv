// Reference model of the Mangerite-ALT search and record

package mng_model;

  localparam int MaxPeriod = 2048;
  localparam int Hypotheses = 256;
  localparam int CodeWords = 512;
  localparam int CountMax = 65535;
  localparam int FieldMax = (1 << 23) - 1;
  localparam longint unsigned PhotonMax = 64'hFFFF_FFFF;

  typedef int unsigned histogram_t[MaxPeriod];
  typedef logic [15:0] code_memory_t[CodeWords];
  typedef longint unsigned correlation_t[Hypotheses];

  typedef struct {
    int unsigned period;
    int unsigned window_start;
    longint unsigned correlation_peak;
    longint unsigned off_peak_sum;
    int unsigned off_peak_count;
    int unsigned peak;
    longint unsigned background;
    longint unsigned excess;
    bit detection;
    bit recentered;
    bit window_edge;
    bit saturated;
    int unsigned range;
    int unsigned next_window;
  } decision_t;

  // Code chips
  function automatic bit chip(const ref code_memory_t code, input int unsigned code_sel,
                              input int unsigned index);
    logic [15:0] word;
    word = code[128 * (code_sel % 4) + index / 16];
    return word[index % 16] === 1'b1;
  endfunction

  // Correlation over the window
  function automatic void correlate(const ref histogram_t counts, input int unsigned period,
                                    const ref code_memory_t code, input int unsigned code_sel,
                                    input int unsigned window_start, ref correlation_t result);
    int unsigned ones[$];
    int unsigned clipped[MaxPeriod];

    for (int unsigned j = 0; j < period; j++) begin
      if (chip(code, code_sel, j))
        ones.push_back(j);
    end
    for (int unsigned b = 0; b < period; b++)
      clipped[b] = (counts[b] > CountMax) ? CountMax : counts[b];

    for (int unsigned m = 0; m < Hypotheses; m++) begin
      longint unsigned sum;
      int unsigned base;
      sum = 0;
      base = (window_start + m) % period;
      foreach (ones[i]) begin
        int unsigned bin;
        bin = base + ones[i];
        if (bin >= period)
          bin -= period;
        sum += clipped[bin];
      end
      result[m] = sum;
    end
  endfunction

  // Surface finder decision
  function automatic decision_t decide(const ref correlation_t correlation,
                                       input int unsigned period, input int unsigned window_start,
                                       input int unsigned threshold, input int unsigned min_excess);
    decision_t d;
    longint unsigned total;
    longint unsigned best;
    int unsigned k;

    d = '{default: 0};
    d.period = period;
    d.window_start = window_start;

    best = correlation[0];
    k = 0;
    total = 0;
    for (int unsigned m = 0; m < Hypotheses; m++) begin
      total += correlation[m];
      if (correlation[m] > best) begin
        best = correlation[m];
        k = m;
      end
    end

    d.peak = k;
    d.correlation_peak = best;
    d.off_peak_sum = total - best;
    d.off_peak_count = Hypotheses - 1;
    if (k > 0) begin
      d.off_peak_sum -= correlation[k - 1];
      d.off_peak_count--;
    end
    if (k < Hypotheses - 1) begin
      d.off_peak_sum -= correlation[k + 1];
      d.off_peak_count--;
    end
    d.background = d.off_peak_sum / d.off_peak_count;
    d.excess = (best > d.background) ? best - d.background : 0;
    d.detection = (d.excess > min_excess) &&
                  (d.excess * d.excess >= longint'(threshold) * d.background);
    d.range = (window_start + k) % period;
    d.window_edge = (k == 0) || (k == Hypotheses - 1);
    if (d.detection)
      d.next_window = (d.range + period - 128) % period;
    else
      d.next_window = window_start;
    d.recentered = d.next_window != window_start;
    return d;
  endfunction

  // Full search of one histogram set
  function automatic decision_t search(const ref histogram_t counts, input int unsigned period,
                                       const ref code_memory_t code, input int unsigned code_sel,
                                       input int unsigned window_start,
                                       input int unsigned threshold, input int unsigned min_excess);
    correlation_t correlation;
    decision_t d;
    int unsigned start;

    start = window_start % period;
    correlate(counts, period, code, code_sel, start, correlation);
    d = decide(correlation, period, start, threshold, min_excess);
    for (int unsigned b = 0; b < period; b++) begin
      if (counts[b] >= CountMax)
        d.saturated = 1'b1;
    end
    return d;
  endfunction

  // Record layout
  function automatic logic [63:0] record(input decision_t d, input bit overrun,
                                         input bit photons_lost, input bit records_lost);
    logic [63:0] r;
    longint unsigned signal;
    longint unsigned background;

    signal = (d.excess > FieldMax) ? FieldMax : d.excess;
    background = (d.background > FieldMax) ? FieldMax : d.background;
    r = '0;
    r[63] = d.detection;
    r[62] = d.recentered;
    r[61] = d.window_edge;
    r[60] = overrun;
    r[59] = d.saturated;
    r[58] = photons_lost;
    r[57] = records_lost;
    r[56:46] = 11'(d.range);
    r[45:23] = 23'(signal);
    r[22:0] = 23'(background);
    return r;
  endfunction

  // Photon word to bin
  function automatic int unsigned fold(input int unsigned photon_time, input int unsigned epoch_time,
                                       input int unsigned period);
    int unsigned relative;
    relative = (photon_time - epoch_time) & 24'hFFFFFF;
    return relative % period;
  endfunction

  // Photons folded into one set, as PHOTONS reports them
  function automatic longint unsigned count_photons(input longint unsigned count,
                                                    input longint unsigned added);
    return (count + added > PhotonMax) ? PhotonMax : count + added;
  endfunction

endpackage
