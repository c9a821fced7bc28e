module detail_store_model #(
  parameter int LEVEL = 1,
  parameter int MAX_FRAMES = 2,
  parameter int MAX_ROWS = 64,
  parameter int MAX_COLUMNS = 1024,
  parameter int READY_DELAY = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  int                     frame_count,
  input  int                     rows,
  input  int                     columns,

  input  logic [2:0]             raw_wr_start,
  input  logic [2:0][1:0]        raw_wr_frame,
  input  logic [2:0][10:0]       raw_wr_row,
  input  logic [2:0]             raw_wr_push,
  input  logic [2:0]             raw_wr_last,
  input  logic [2:0][15:0]       raw_wr_data,

  input  logic [1:0]             dprev_rd_start,
  input  logic [1:0][1:0]        dprev_rd_frame,
  input  logic [1:0][10:0]       dprev_rd_row,
  input  logic [1:0]             dprev_rd_pop,
  output logic [1:0][15:0]       dprev_rd_data,

  input  logic [2:0][1:0]        inv_rd_start,
  input  logic [2:0][1:0][1:0]   inv_rd_frame,
  input  logic [2:0][1:0][10:0]  inv_rd_row,
  input  logic [2:0][1:0]        inv_rd_pop,
  output logic [2:0][1:0][15:0]  inv_rd_data,

  output int                     errors,
  output int                     rows_written
);

  localparam int SIZE = MAX_FRAMES * MAX_ROWS * MAX_COLUMNS;
  localparam string NAMES [3] = '{"lh", "hl", "hh"};

  logic [15:0] expected [3][SIZE];
  logic [15:0] stored [3][SIZE];
  bit          complete [3][MAX_FRAMES * MAX_ROWS];
  longint      cycle;
  string       folder = ".";

  initial begin
    errors = 0;
    rows_written = 0;
    cycle = 0;
    void'($value$plusargs("vectors=%s", folder));
    @(posedge clk);
    for (int o = 0; o < 3; o++) begin
      $readmemh($sformatf("%s/raw%0d_%s.hex", folder, LEVEL, NAMES[o]), expected[o], 0,
                frame_count * rows * columns - 1);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int place(int frame, int row, int column);
    return (frame * rows + row) * columns + column;
  endfunction

  function automatic logic [15:0] as_stored(logic [15:0] value);
    if (LEVEL == 1) begin
      if ($signed(value) > 16'sd8191) begin
        return 16'h1fff;
      end else if ($signed(value) < -16'sd8192) begin
        return 16'he000;
      end
    end
    return value;
  endfunction

  // what the inverse reads: the shrunk value at unit gain
  function automatic logic [15:0] as_shrunk(logic [15:0] value);
    int quantized;
    if (LEVEL == 3) begin
      return value;
    end
    quantized = (int'($signed(value)) + 2) >>> 2;
    if (quantized > 1023) begin
      quantized = 1023;
    end else if (quantized < -1024) begin
      quantized = -1024;
    end
    return 16'(quantized);
  endfunction

  // raw rows from the forward level
  for (genvar o = 0; o < 3; o++) begin : g_write
    int frame;
    int row;
    int column;

    always @(posedge clk) begin
      if (!rst_n) begin
        column = 0;
      end else if (raw_wr_start[o]) begin
        frame = int'(raw_wr_frame[o]);
        row = int'(raw_wr_row[o]);
        column = 0;
        if (frame >= frame_count || row >= rows) begin
          $error("level %0d %s: write of frame %0d row %0d is out of range", LEVEL, NAMES[o], frame, row);
          errors++;
        end
      end else if (raw_wr_push[o]) begin
        if (column >= columns) begin
          $error("level %0d %s: frame %0d row %0d is longer than %0d", LEVEL, NAMES[o], frame, row, columns);
          errors++;
        end else begin
          stored[o][place(frame, row, column)] = as_stored(raw_wr_data[o]);
          if (as_stored(raw_wr_data[o]) !== expected[o][place(frame, row, column)]) begin
            if (errors < 20) begin
              $error("level %0d %s frame %0d row %0d column %0d: got %0d, model %0d", LEVEL, NAMES[o],
                     frame, row, column, $signed(as_stored(raw_wr_data[o])),
                     $signed(expected[o][place(frame, row, column)]));
            end
            errors++;
          end
        end
        column++;
        if (raw_wr_last[o]) begin
          if (column != columns) begin
            $error("level %0d %s frame %0d row %0d ended after %0d columns", LEVEL, NAMES[o], frame, row, column);
            errors++;
          end
          complete[o][frame * rows + row] = 1'b1;
          rows_written++;
        end
      end
    end
  end

  // read ports with a fixed ready delay
  for (genvar port = 0; port < 8; port++) begin : g_read
    localparam int O = (port < 2) ? 2 * port : (port - 2) / 2;
    localparam bit PREVIOUS = (port < 2);
    int     frame;
    int     row;
    int     column;
    longint ready;
    logic   start;
    logic   pop;
    logic [1:0]  start_frame;
    logic [10:0] start_row;
    logic [15:0] value;

    if (PREVIOUS) begin : g_previous
      assign start = dprev_rd_start[port];
      assign pop = dprev_rd_pop[port];
      assign start_frame = dprev_rd_frame[port];
      assign start_row = dprev_rd_row[port];
      assign dprev_rd_data[port] = value;
    end else begin : g_inverse
      assign start = inv_rd_start[O][(port - 2) % 2];
      assign pop = inv_rd_pop[O][(port - 2) % 2];
      assign start_frame = inv_rd_frame[O][(port - 2) % 2];
      assign start_row = inv_rd_row[O][(port - 2) % 2];
      assign inv_rd_data[O][(port - 2) % 2] = value;
    end

    // state changes after the edge, so the design samples the old value
    always @(posedge clk) begin
      if (!rst_n) begin
        ready <= 0;
        column <= columns;
      end else if (start) begin
        frame <= int'(start_frame);
        row <= int'(start_row);
        column <= 0;
        ready <= cycle + longint'(READY_DELAY);
        if (int'(start_frame) >= frame_count || int'(start_row) >= rows
            || !complete[O][int'(start_frame) * rows + int'(start_row)]) begin
          $error("level %0d %s read of frame %0d row %0d before the row was written",
                 LEVEL, NAMES[O], start_frame, start_row);
          errors++;
        end
      end else if (pop) begin
        if (cycle < ready) begin
          $error("level %0d %s read port %0d popped %0d cycles early", LEVEL, NAMES[O], port, ready - cycle);
          errors++;
        end
        if (column >= columns) begin
          $error("level %0d %s read port %0d popped past the row end", LEVEL, NAMES[O], port);
          errors++;
        end
        column <= column + 1;
      end
    end

    always_comb begin
      if (cycle < ready || column >= columns || frame >= frame_count || row >= rows) begin
        value = 16'hxxxx;
      end else if (PREVIOUS) begin
        value = stored[O][place(frame, row, column)];
      end else begin
        value = as_shrunk(stored[O][place(frame, row, column)]);
      end
    end
  end

endmodule
