`timescale 1ns / 1ps

// The macro models reach the bench's state through this package, never by the bench's name, so they also elaborate
// with the design alone and in the netlists.
package clu_memory_watch;

  bit      memory_faults_on = 1'b1;
  bit      memory_watch = 1'b0;
  realtime memory_first_enable_ns = -1.0;
  realtime memory_march_ns [string];

  function automatic void memory_watch_clear();
    memory_first_enable_ns = -1.0;
    memory_march_ns.delete();
  endfunction

  // called by the models on every enabled port edge, the march's first write marked
  function automatic void memory_access(string memory, bit march_write);
    if (!memory_watch) return;
    if (memory_first_enable_ns < 0.0) memory_first_enable_ns = $realtime;
    if (march_write && !memory_march_ns.exists(memory)) memory_march_ns[memory] = $realtime;
  endfunction

endpackage
