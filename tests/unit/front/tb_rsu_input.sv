// Unit testbench of the input register, hold and flush sequencing against a cycle model.
module tb_rsu_input;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rec_valid = 1'b0;
  logic [511:0] rec_data = '0;
  logic [3:0]   lane_skid_next = 4'd0;
  logic [3:0]   lane_empty = 4'hf;
  logic [7:0]   bank_idle = 8'hff;
  logic         flush_request = 1'b0;
  logic [7:0]   cfg_exp_x = 8'd8;
  logic [7:0]   cfg_exp_y = 8'd8;
  logic [7:0]   cfg_exp_z = 8'd8;
  logic         cfg_split_types = 1'b1;
  logic         rec_ready_int;
  logic         hold;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_type;
  logic [11:0]  lane_signs;
  logic [95:0]  lane_ray_id;
  logic [383:0] lane_origin;
  logic [7:0]   lane_exp_x;
  logic [7:0]   lane_exp_y;
  logic [7:0]   lane_exp_z;
  logic         lane_split_types;
  logic         flush_mark;
  logic [2:0]   cnt_records;
  logic [2:0]   cnt_rays;
  logic [2:0]   cnt_hits;
  logic         cnt_hold;

  always #454.5ps clk = !clk;

  rsu_input dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .lane_skid_next   (lane_skid_next),
    .lane_empty       (lane_empty),
    .bank_idle        (bank_idle),
    .flush_request    (flush_request),
    .cfg_exp_x        (cfg_exp_x),
    .cfg_exp_y        (cfg_exp_y),
    .cfg_exp_z        (cfg_exp_z),
    .cfg_split_types  (cfg_split_types),
    .rec_ready_int    (rec_ready_int),
    .hold             (hold),
    .lane_valid       (lane_valid),
    .lane_type        (lane_type),
    .lane_signs       (lane_signs),
    .lane_ray_id      (lane_ray_id),
    .lane_origin      (lane_origin),
    .lane_exp_x       (lane_exp_x),
    .lane_exp_y       (lane_exp_y),
    .lane_exp_z       (lane_exp_z),
    .lane_split_types (lane_split_types),
    .flush_mark       (flush_mark),
    .cnt_records      (cnt_records),
    .cnt_rays         (cnt_rays),
    .cnt_hits         (cnt_hits),
    .cnt_hold         (cnt_hold)
  );

  // CYCLE MODEL
  logic         model_hold;
  logic         model_open;
  logic         model_close;
  int           model_quiet;
  logic         model_mark;
  logic [3:0]   model_valid;
  logic [511:0] model_data;
  logic [24:0]  model_config;
  int           model_records;
  int           model_hits;
  int           errors = 0;
  int           accepted = 0;
  int           marks = 0;

  always @(posedge clk) begin
    logic accept;
    logic quiet;
    if (!rst_n) begin
      model_hold = 1'b0;
      model_open = 1'b0;
      model_close = 1'b0;
      model_quiet = 0;
      model_mark = 1'b0;
      model_valid = 4'd0;
      model_records = 0;
      model_hits = 0;
    end else begin
      accept = rec_valid && model_open && !model_hold && !model_close;
      if (rec_ready_int != (model_open && !model_hold && !model_close)) begin
        $error("rec_ready_int %0d, expected %0d", rec_ready_int, model_open && !model_hold && !model_close);
        errors++;
      end
      quiet = (model_valid == 4'd0) && (&lane_empty) && (&bank_idle);
      model_records = 0;
      model_hits = 0;
      if (!model_hold) begin
        model_valid = 4'd0;
        if (accept) begin
          accepted++;
          for (int l = 0; l < 4; l++) begin
            model_valid[l] = rec_data[128 * l + 127];
            if (model_valid[l]) begin
              model_config = {cfg_split_types, cfg_exp_z, cfg_exp_y, cfg_exp_x};
              model_data[128 * l +: 128] = rec_data[128 * l +: 128];
              model_records++;
              if (rec_data[128 * l + 126])
                model_hits++;
            end
          end
        end
      end
      model_mark = 1'b0;
      if (model_close && quiet) begin
        model_quiet++;
        if (model_quiet == 3) begin
          model_mark = 1'b1;
          model_close = 1'b0;
          model_quiet = 0;
        end
      end else begin
        model_quiet = 0;
      end
      if (flush_request) begin
        model_close = 1'b1;
        model_quiet = 0;
      end
      model_hold = |lane_skid_next;
      model_open = 1'b1;
    end
  end

  // Compare after each edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (hold !== model_hold || cnt_hold !== model_hold) begin
        $error("hold %0d, expected %0d", hold, model_hold);
        errors++;
      end
      if (lane_valid !== model_valid) begin
        $error("lane valid %b, expected %b", lane_valid, model_valid);
        errors++;
      end
      for (int l = 0; l < 4; l++) begin
        if (model_valid[l] && ({lane_type[l], lane_signs[3 * l +: 3], lane_ray_id[24 * l +: 24], lane_origin[96 * l +: 96]}
            !== {model_data[128 * l + 126], model_data[128 * l + 123 +: 3], model_data[128 * l + 96 +: 24], model_data[128 * l +: 96]})) begin
          $error("lane %0d data differs", l);
          errors++;
        end
      end
      if (model_valid != 4'd0 && {lane_split_types, lane_exp_z, lane_exp_y, lane_exp_x} !== model_config) begin
        $error("configuration %07h, expected %07h", {lane_split_types, lane_exp_z, lane_exp_y, lane_exp_x}, model_config);
        errors++;
      end
      if (flush_mark !== model_mark) begin
        $error("flush mark %0d, expected %0d", flush_mark, model_mark);
        errors++;
      end
      if (model_mark)
        marks++;
      if (int'(cnt_records) != model_records || int'(cnt_hits) != model_hits || int'(cnt_rays) != model_records - model_hits) begin
        $error("counts %0d %0d %0d, expected %0d %0d", cnt_records, cnt_rays, cnt_hits, model_records, model_hits);
        errors++;
      end
    end
  end

  // STIMULUS
  int hold_percent = 10;
  int busy_percent = 30;
  int flush_percent = 1;
  int config_percent = 5;
  bit random_stimulus = 1'b1;

  always @(posedge clk) begin
    if (random_stimulus) begin
      rec_valid <= ($urandom_range(0, 99) < 70);
      for (int i = 0; i < 16; i++)
        rec_data[32 * i +: 32] <= $urandom;
      lane_skid_next <= ($urandom_range(0, 99) < hold_percent) ? 4'($urandom) : 4'd0;
      lane_empty <= ($urandom_range(0, 99) < busy_percent) ? 4'($urandom) : 4'hf;
      bank_idle <= ($urandom_range(0, 99) < busy_percent) ? 8'($urandom) : 8'hff;
      flush_request <= ($urandom_range(0, 999) < flush_percent * 10);
      if ($urandom_range(0, 99) < config_percent)
        {cfg_split_types, cfg_exp_z, cfg_exp_y, cfg_exp_x} <= 25'($urandom);
    end
  end

  // HELD BEAT ACROSS A CONFIGURATION CHANGE
  task automatic check_held_configuration();
    logic [24:0] accepted_config;
    logic [24:0] held_config;
    random_stimulus = 1'b0;
    @(negedge clk);
    rec_valid = 1'b0;
    lane_skid_next = 4'd0;
    lane_empty = 4'hf;
    bank_idle = 8'hff;
    flush_request = 1'b0;
    while (!rec_ready_int)
      @(negedge clk);

    accepted_config = {1'b1, 8'h04, 8'h05, 8'h06};
    {cfg_split_types, cfg_exp_z, cfg_exp_y, cfg_exp_x} = accepted_config;
    for (int l = 0; l < 4; l++)
      rec_data[128 * l +: 128] = {2'b10, 126'($urandom)};
    rec_valid = 1'b1;
    lane_skid_next = 4'b0010;
    @(negedge clk);
    rec_valid = 1'b0;
    {cfg_split_types, cfg_exp_z, cfg_exp_y, cfg_exp_x} = {1'b0, 8'hf0, 8'hf1, 8'hf2};

    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      held_config = {lane_split_types, lane_exp_z, lane_exp_y, lane_exp_x};
      if (!hold || lane_valid != 4'hf || held_config !== accepted_config) begin
        $error("held beat: hold %0d, valid %b, configuration %07h, expected %07h", hold, lane_valid, held_config, accepted_config);
        errors++;
      end
    end
    lane_skid_next = 4'd0;
    repeat (3) @(negedge clk);
    random_stimulus = 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4000) @(posedge clk);
    hold_percent = 40;
    busy_percent = 60;
    flush_percent = 5;
    repeat (4000) @(posedge clk);
    hold_percent = 0;
    busy_percent = 5;
    repeat (4000) @(posedge clk);
    check_held_configuration();
    $display("input: %0d beats accepted, %0d flush marks, %0d errors", accepted, marks, errors);
    if (errors == 0 && marks > 10)
      $display("PASS tb_rsu_input");
    else
      $fatal(1, "FAIL tb_rsu_input");
    $finish;
  end

endmodule
