// SHRINK MIX RATE
// Groups of seven packets back to back, six 64-byte packets and one ICMP error, give eight passes a group.
// Each place of the error in the group is measured on its own, from the first segment of the first
// measured group to that of the group after the last, and the worst place gives the figure.
task automatic test_shrink_mix();
  int packets[$];
  int plain[$];
  int errors[$];
  int warm_groups;
  int measured_groups;
  int worst;
  int next_plain;
  int next_error;
  load_case_list(case_names("shrink"), packets);
  foreach (packets[i]) begin
    if (is_two_pass(packets[i]) && !is_dropped(packets[i])) errors.push_back(packets[i]);
    else if (!is_dropped(packets[i]) && pool[packets[i]].in_length == 64) plain.push_back(packets[i]);
  end
  if (plain.size() == 0 || errors.size() == 0) begin
    bench_error("the shrink cases hold no 64-byte packet or no ICMP error");
    return;
  end

  // A multiple of LANES / gcd(LANES, 8) groups repeats the lanes' pattern exactly.
  warm_groups = 2 * LANES;
  measured_groups = 4 * LANES;
  void'($value$plusargs("warm_groups=%d", warm_groups));
  void'($value$plusargs("measured_groups=%d", measured_groups));

  worst = 0;
  next_plain = 0;
  next_error = 0;
  for (int place = 0; place < 7; place++) begin
    int first;
    int cycles;
    int figure;
    first = accept_cycles.size() + 7 * warm_groups;
    for (int group = 0; group <= warm_groups + measured_groups; group++) begin
      for (int slot = 0; slot < 7; slot++) begin
        if (slot == place) begin
          send_queue.push_back(errors[next_error]);
          next_error = (next_error + 1) % errors.size();
        end else begin
          send_queue.push_back(plain[next_plain]);
          next_plain = (next_plain + 1) % plain.size();
        end
      end
    end
    wait_drain();
    cycles = accept_cycles[first + 7 * measured_groups] - accept_cycles[first];
    figure = (cycles * 1000 + 4 * measured_groups) / (8 * measured_groups);
    $display("error at place %0d of 7: %0d cycles for %0d passes, %0d cycles per 1,000 passes", place, cycles,
             8 * measured_groups, figure);
    if (figure > worst) worst = figure;
    if (cycles * LANES > 8 * 8 * measured_groups)
      bench_error($sformatf("shrink mix with the error at place %0d above 8,000 / %0d cycles per 1,000 passes", place, LANES));
  end

  $display("FIGURE shrink_cycles_per_kpass %0d", worst);
  check_counters();
endtask
