module tb_stabilizer;
  timeunit 1ns;
  timeprecision 1ps;

  import wdn_pkg::*;

  localparam int MAX_VECTORS = 16384;
  localparam int MAX_BATCHES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.357 clk = ~clk;

  frame_bus_t frame_bus;

  logic             stab_in_valid;
  logic [1:0]       stab_in_tag;
  logic [1:0][15:0] stab_in_pixel;
  logic             stab_out_valid;
  logic [1:0]       stab_out_tag;
  logic [1:0][11:0] stab_out_z;

  logic             destab_in_valid;
  logic [1:0]       destab_in_tag;
  logic [1:0][17:0] destab_in_z;
  logic             destab_out_valid;
  logic [1:0]       destab_out_tag;
  logic [1:0][15:0] destab_out_pixel;

  wdn_stabilizer dut_stabilizer (
    .clk       (clk),
    .rst_n     (rst_n),
    .frame_bus (frame_bus),
    .in_valid  (stab_in_valid),
    .in_tag    (stab_in_tag),
    .in_pixel  (stab_in_pixel),
    .out_valid (stab_out_valid),
    .out_tag   (stab_out_tag),
    .out_z     (stab_out_z)
  );

  wdn_destabilizer dut_destabilizer (
    .clk       (clk),
    .rst_n     (rst_n),
    .frame_bus (frame_bus),
    .in_valid  (destab_in_valid),
    .in_tag    (destab_in_tag),
    .in_z      (destab_in_z),
    .out_valid (destab_out_valid),
    .out_tag   (destab_out_tag),
    .out_pixel (destab_out_pixel)
  );

  logic [95:0] params [MAX_BATCHES*4];
  logic [67:0] stab_vectors [MAX_VECTORS];
  logic [83:0] destab_vectors [MAX_VECTORS];
  int batches;
  int stab_count;
  int destab_count;
  int errors = 0;
  int stab_checked = 0;
  int destab_checked = 0;

  // expected results in input order
  logic [67:0] stab_expected [$];
  logic [83:0] destab_expected [$];

  task automatic load_batch(int batch);
    for (int f = 0; f < FRAMES; f++) begin
      frame_bus.frames[f].valid = 1'b1;
      frame_bus.frames[f].params.stab_a = params[4*batch+f][95:80];
      frame_bus.frames[f].params.stab_b = params[4*batch+f][79:56];
      frame_bus.frames[f].params.destab_c = params[4*batch+f][55:32];
      frame_bus.frames[f].params.destab_d = params[4*batch+f][31:0];
    end
  endtask

  // stimulus with random gaps, one batch at a time
  task automatic drive_batch(int batch);
    int stab_index = 0;
    int destab_index = 0;
    while (stab_index < stab_count && stab_vectors[stab_index][67:60] != 8'(batch)) stab_index++;
    while (destab_index < destab_count && destab_vectors[destab_index][83:76] != 8'(batch)) destab_index++;
    while ((stab_index < stab_count && stab_vectors[stab_index][67:60] == 8'(batch))
        || (destab_index < destab_count && destab_vectors[destab_index][83:76] == 8'(batch))) begin
      @(negedge clk);
      stab_in_valid = 1'b0;
      destab_in_valid = 1'b0;
      if (stab_index < stab_count && stab_vectors[stab_index][67:60] == 8'(batch) && $urandom_range(3) != 0) begin
        stab_in_valid = 1'b1;
        stab_in_tag = stab_vectors[stab_index][57:56];
        stab_in_pixel[0] = stab_vectors[stab_index][55:40];
        stab_in_pixel[1] = stab_vectors[stab_index][39:24];
        stab_expected.push_back(stab_vectors[stab_index]);
        stab_index++;
      end
      if (destab_index < destab_count && destab_vectors[destab_index][83:76] == 8'(batch) && $urandom_range(3) != 0) begin
        destab_in_valid = 1'b1;
        destab_in_tag = destab_vectors[destab_index][73:72];
        destab_in_z[0] = destab_vectors[destab_index][69:52];
        destab_in_z[1] = destab_vectors[destab_index][49:32];
        destab_expected.push_back(destab_vectors[destab_index]);
        destab_index++;
      end
    end
    @(negedge clk);
    stab_in_valid = 1'b0;
    destab_in_valid = 1'b0;
  endtask

  // checkers
  always @(posedge clk) begin
    if (!rst_n && (stab_out_valid || destab_out_valid)) begin
      $error("output valid during reset");
      errors++;
    end
    if (rst_n && stab_out_valid) begin
      logic [67:0] vector;
      if (stab_expected.size() == 0) begin
        $error("stabilizer gave an output with none expected");
        errors++;
      end else begin
        vector = stab_expected.pop_front();
        if (stab_out_tag != vector[57:56] || stab_out_z[0] != vector[23:12] || stab_out_z[1] != vector[11:0]) begin
          if (errors < 10) begin
            $display("stabilizer mismatch: x %0d %0d tag %0d gives z %0d %0d tag %0d, expected %0d %0d",
                     vector[55:40], vector[39:24], vector[57:56], stab_out_z[0], stab_out_z[1],
                     stab_out_tag, vector[23:12], vector[11:0]);
          end
          errors++;
        end
        stab_checked++;
      end
    end
    if (rst_n && destab_out_valid) begin
      logic [83:0] vector;
      if (destab_expected.size() == 0) begin
        $error("destabilizer gave an output with none expected");
        errors++;
      end else begin
        vector = destab_expected.pop_front();
        if (destab_out_tag != vector[73:72] || destab_out_pixel[0] != vector[31:16] || destab_out_pixel[1] != vector[15:0]) begin
          if (errors < 10) begin
            $display("destabilizer mismatch: z %0d %0d tag %0d gives x %0d %0d tag %0d, expected %0d %0d",
                     $signed(vector[69:52]), $signed(vector[49:32]), vector[73:72], destab_out_pixel[0],
                     destab_out_pixel[1], destab_out_tag, vector[31:16], vector[15:0]);
          end
          errors++;
        end
        destab_checked++;
      end
    end
  end

  initial begin
    string directory;
    int file;
    int fields;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= directory");
    end
    file = $fopen({directory, "/counts.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/counts.txt", directory);
    end
    fields = $fscanf(file, "%d %d %d", batches, stab_count, destab_count);
    $fclose(file);
    if (fields != 3 || batches > MAX_BATCHES || stab_count > MAX_VECTORS || destab_count > MAX_VECTORS
        || stab_count == 0 || destab_count == 0) begin
      $fatal(1, "bad vector counts");
    end
    $readmemh({directory, "/params.hex"}, params);
    $readmemh({directory, "/stabilize.hex"}, stab_vectors);
    $readmemh({directory, "/destabilize.hex"}, destab_vectors);

    frame_bus = '0;
    stab_in_valid = 1'b0;
    destab_in_valid = 1'b0;
    stab_in_tag = '0;
    stab_in_pixel = '0;
    destab_in_tag = '0;
    destab_in_z = '0;

    // inputs offered during reset are dropped
    load_batch(0);
    repeat (4) @(negedge clk);
    stab_in_valid = 1'b1;
    destab_in_valid = 1'b1;
    repeat (4) @(negedge clk);
    stab_in_valid = 1'b0;
    destab_in_valid = 1'b0;
    repeat (30) @(negedge clk);
    rst_n = 1'b1;

    for (int batch = 0; batch < batches; batch++) begin
      load_batch(batch);
      drive_batch(batch);
      repeat (40) @(negedge clk);
      if (stab_expected.size() != 0 || destab_expected.size() != 0) begin
        $error("batch %0d: %0d and %0d results missing", batch, stab_expected.size(), destab_expected.size());
        errors++;
      end
    end

    if (stab_checked != stab_count || destab_checked != destab_count) begin
      $error("checked %0d of %0d and %0d of %0d", stab_checked, stab_count, destab_checked, destab_count);
      errors++;
    end
    $display("stabilizer pairs %0d, destabilizer pairs %0d, errors %0d", stab_checked, destab_checked, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
