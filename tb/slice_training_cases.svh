  task automatic test_training_cut_short();
  endtask
