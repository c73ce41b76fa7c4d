# frame_sync.sv: a failed slice alignment sends every wire hunting at once
s/rehunt <= 1'b1;/hunt <= 1'b1;/
