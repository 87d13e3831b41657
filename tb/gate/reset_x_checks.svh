// ============================================================================
// reset_x_checks.svh : X and value checks shared by the reset benches
// ============================================================================

  int errors = 0;
  int first_fail  [string];
  int last_fail   [string];
  int fail_count  [string];
  int first_known [string];

  function automatic logic [1023:0] mask(int bits);
    return (bits >= 1024) ? '1 : ((1024'(1) << bits) - 1);
  endfunction

  function automatic void fail(string what, int cycle);
    if (!fail_count.exists(what)) begin
      first_fail[what] = cycle;
      fail_count[what] = 0;
    end
    last_fail[what] = cycle;
    fail_count[what]++;
    errors++;
  endfunction

  // Ports are read inside the netlist, so that the checks see its own widths
  function automatic void known(string name, logic [1023:0] value, int bits, int cycle);
    if ($isunknown(value & mask(bits))) fail({name, " is X or Z"}, cycle);
  endfunction

  function automatic void zero(string name, logic [1023:0] value, int bits, int cycle);
    if ($isunknown(value & mask(bits))) fail({name, " is X or Z, expected 0"}, cycle);
    else if ((value & mask(bits)) != 0) fail({name, " is not 0"}, cycle);
  endfunction

  function automatic void low(string name, logic value, int cycle);
    zero(name, 1024'(value), 1, cycle);
  endfunction

  function automatic void note_known(string name, logic [1023:0] value, int bits, int cycle);
    if ($isunknown(value & mask(bits))) first_known.delete(name);
    else if (!first_known.exists(name)) first_known[name] = cycle;
  endfunction

  // Registers that started at 0 or 1 would make every later check pass
  function automatic void start_check(int unknown, int total);
    $display("reset X: %0d of %0d control outputs unknown before reset", unknown, total);
    if (unknown == 0) fail("no control output is unknown before reset", 0);
  endfunction

  function automatic void summary(string level, int first, int last);
    foreach (fail_count[what])
      $error("reset X: %s: %s in %0d cycles, c+%0d to c+%0d", level, what, fail_count[what], first_fail[what],
             last_fail[what]);
    foreach (first_known[name])
      $display("reset X: %s: data %s known from c+%0d", level, name, first_known[name]);
    if (errors > 0) $error("RESET X FAIL: %s, %0d failed checks", level, errors);
    else $display("RESET X PASS: %s, cycles c+%0d to c+%0d", level, first, last);
  endfunction
