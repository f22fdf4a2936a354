`timescale 1ns / 1ps

// Icarus has no string-indexed arrays, so the march times are kept in a queue with the memory names beside it.
// The bench reads the queue through foreach and size() in a copy where num() is replaced. The caller passes the
// time, because $realtime inside an Icarus package is counted in picoseconds.
package clu_memory_watch;

  bit      memory_faults_on = 1'b1;
  bit      memory_watch = 1'b0;
  realtime memory_first_enable_ns = -1.0;
  realtime memory_march_ns [$];
  string   memory_march_names [$];

  function automatic void memory_watch_clear();
    memory_first_enable_ns = -1.0;
    memory_march_ns.delete();
    memory_march_names.delete();
  endfunction

  function automatic void memory_access(string memory, bit march_write, realtime now);
    bit seen;
    if (!memory_watch) return;
    if (memory_first_enable_ns < 0.0) memory_first_enable_ns = now;
    if (!march_write) return;
    seen = 1'b0;
    foreach (memory_march_names[index]) if (memory_march_names[index] == memory) seen = 1'b1;
    if (!seen) begin
      memory_march_names.push_back(memory);
      memory_march_ns.push_back(now);
    end
  endfunction

endpackage
