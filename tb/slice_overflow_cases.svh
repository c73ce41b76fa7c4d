  task automatic test_overflow_drops();
  endtask
