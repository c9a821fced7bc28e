module tb_shrink_core #(
  parameter int SETS = 3,
  parameter int WIDTH = 16
);

  localparam int PARAM_SETTLE = 80;
  localparam int TIMEOUT = 2000000;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  params_load = 1'b0;
  logic [SETS-1:0][15:0] noise_var = '0;
  logic [7:0]            strength = '0;
  logic [SETS-1:0][15:0] parent_scale = '0;
  logic                  in_valid = 1'b0;
  logic                  in_first = 1'b0;
  logic                  in_last = 1'b0;
  logic                  in_level3 = 1'b0;
  logic [1:0]            in_set = '0;
  logic [2:0][15:0]      in_window = '0;
  logic [15:0]           in_parent = '0;
  logic                  next_valid;
  logic                  next_first;
  logic                  next_level3;
  logic [1:0]            next_set;
  logic                  out_valid;
  logic                  out_first;
  logic                  out_last;
  logic                  out_level3;
  logic [1:0]            out_set;
  logic [15:0]           out_value;

  typedef struct {
    int   expected;
    logic first;
    logic last;
    int   set;
    int   row;
    int   column;
  } beat_t;

  beat_t beats[$];
  int    checked = 0;
  int    errors = 0;
  int    rows = 0;

  always #5 clk = ~clk;

  wdn_shrink_core #(
    .SETS  (SETS),
    .WIDTH (WIDTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .params_load  (params_load),
    .noise_var    (noise_var),
    .strength     (strength),
    .parent_scale (parent_scale),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_level3    (in_level3),
    .in_set       (in_set),
    .in_window    (in_window),
    .in_parent    (in_parent),
    .next_valid   (next_valid),
    .next_first   (next_first),
    .next_level3  (next_level3),
    .next_set     (next_set),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_level3   (out_level3),
    .out_set      (out_set),
    .out_value    (out_value)
  );

  // checker
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      beat_t beat;
      if (beats.size() == 0) begin
        $error("output beat with no input beat");
        errors++;
      end else begin
        beat = beats.pop_front();
        checked++;
        if ($signed(out_value) != beat.expected || out_first != beat.first || out_last != beat.last || out_set != 2'(beat.set)) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH row %0d column %0d: got %0d first %0b last %0b, expected %0d first %0b last %0b",
                     beat.row, beat.column, $signed(out_value), out_first, out_last, beat.expected, beat.first, beat.last);
          end
        end
      end
    end
  end

  // stimulus
  initial begin
    string path;
    int    file;
    int    count;
    int    set;
    int    level;
    int    row_noise_var;
    int    row_strength;
    int    row_parent_scale;
    int    columns;
    int    above;
    int    centre;
    int    below;
    int    parent;
    int    expected;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    forever begin
      count = $fscanf(file, " row %d %d %d %d %d %d", set, level, row_noise_var, row_strength, row_parent_scale, columns);
      if (count != 6) begin
        break;
      end

      // the level and the registers change only between jobs, with the pipeline empty
      if ((level == 3) != in_level3) begin
        in_valid <= 1'b0;
        while (beats.size() != 0) begin
          @(posedge clk);
        end
        in_level3 <= (level == 3);
      end
      if (8'(row_strength) != strength || noise_var[set] != 16'(row_noise_var) || parent_scale[set] != 16'(row_parent_scale)) begin
        in_valid <= 1'b0;
        while (beats.size() != 0) begin
          @(posedge clk);
        end
        strength <= 8'(row_strength);
        noise_var[set] <= 16'(row_noise_var);
        parent_scale[set] <= 16'(row_parent_scale);
        @(posedge clk);
        params_load <= 1'b1;
        @(posedge clk);
        params_load <= 1'b0;
        repeat (PARAM_SETTLE) @(posedge clk);
      end

      for (int c = 0; c < columns; c++) begin
        beat_t beat;
        count = $fscanf(file, " %d %d %d %d %d", above, centre, below, parent, expected);
        if (count != 5) begin
          $fatal(1, "short row %0d in %s", rows, path);
        end
        in_valid <= 1'b1;
        in_first <= (c == 0);
        in_last <= (c == columns - 1);
        in_set <= 2'(set);
        in_window <= {16'(below), 16'(centre), 16'(above)};
        in_parent <= 16'(parent);
        beat.expected = expected;
        beat.first = (c == 0);
        beat.last = (c == columns - 1);
        beat.set = set;
        beat.row = rows;
        beat.column = c;
        beats.push_back(beat);
        @(posedge clk);
      end
      in_valid <= 1'b0;
      rows++;
    end
    in_valid <= 1'b0;
    $fclose(file);

    while (beats.size() != 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    if (checked == 0) begin
      $fatal(1, "FAIL: no vectors checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d coefficients differ from the model", errors, checked);
    end
    $display("PASS: %0d coefficients in %0d rows match the model", checked, rows);
    $finish;
  end

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $fatal(1, "FAIL: timeout with %0d beats outstanding", beats.size());
  end

endmodule
