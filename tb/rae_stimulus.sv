// Stimulus types of the Catamarca-RAE testbench
package rae_stimulus;

  // xorshift64*, so that a run depends on +seed alone
  class random_source;
    longint unsigned state;

    function new(longint unsigned start);
      state = start * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 64'h1;
    endfunction

    function longint unsigned next();
      longint unsigned value;
      value = state;
      value ^= value >> 12;
      value ^= value << 25;
      value ^= value >> 27;
      state = value;
      return value * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1)
        return 0;
      value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class ingress_beat;
    int sid;
    logic [255:0] data;
    int count;
    bit first;
    bit last;
    int gap;
    bit marked;
  endclass

  function automatic logic [31:0] keep_mask(int count);
    if (count >= 32)
      return '1;
    return (32'd1 << count) - 32'd1;
  endfunction

endpackage
