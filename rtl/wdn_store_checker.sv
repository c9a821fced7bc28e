module wdn_store_checker #(
  parameter int                       STREAMS = 26,
  parameter int                       RINGS   = 6,
  parameter logic [STREAMS-1:0]       WRITE   = '0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        accept,
  input  logic [1:0]                  accept_index,
  input  logic [STREAMS-1:0]          start,
  input  logic [STREAMS-1:0]          ready,
  input  logic [STREAMS-1:0]          access,
  input  logic [STREAMS-1:0][2:0]     ring,
  input  logic [STREAMS-1:0][3:0]     position,
  input  logic [STREAMS-1:0][6:0]     word,
  input  logic [STREAMS-1:0][1:0]     frame,
  input  logic [STREAMS-1:0][10:0]    row
);

  // every ring position remembers the frame serial and row whose first word
  // was written there last, and how many of its words have been written. A
  // word read must belong to that row and be written already.
  int unsigned serial_count;
  int unsigned frame_serial [4];
  int unsigned owner_serial [RINGS][16];
  int          owner_row [RINGS][16];
  int          owner_words [RINGS][16];
  int          start_age [STREAMS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_count <= 0;
      for (int f = 0; f < 4; f++) begin
        frame_serial[f] <= 0;
      end
      for (int r = 0; r < RINGS; r++) begin
        for (int p = 0; p < 16; p++) begin
          owner_serial[r][p] <= 0;
          owner_row[r][p] <= -1;
          owner_words[r][p] <= 0;
        end
      end
    end else begin
      if (accept) begin
        frame_serial[accept_index] <= serial_count;
        serial_count <= serial_count + 1;
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (access[s] && !WRITE[s]) begin
          assert (owner_row[ring[s]][position[s]] == int'(row[s])
                  && owner_serial[ring[s]][position[s]] == frame_serial[frame[s]])
            else $error("store: ring %0d position %0d holds frame %0d row %0d, read asks for frame %0d row %0d",
                        ring[s], position[s], owner_serial[ring[s]][position[s]],
                        owner_row[ring[s]][position[s]], frame_serial[frame[s]], row[s]);
          assert (owner_words[ring[s]][position[s]] > int'(word[s]))
            else $error("store: ring %0d position %0d word %0d read before it was written",
                        ring[s], position[s], word[s]);
        end
        if (access[s] && WRITE[s]) begin
          if (word[s] == 7'd0) begin
            owner_serial[ring[s]][position[s]] <= frame_serial[frame[s]];
            owner_row[ring[s]][position[s]] <= int'(row[s]);
          end
          owner_words[ring[s]][position[s]] <= int'(word[s]) + 1;
        end
      end
    end
  end

  // read streams are ready 32 cycles after their start
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n) begin
        start_age[s] <= 0;
      end else if (start[s]) begin
        start_age[s] <= 1;
      end else if (start_age[s] > 0 && start_age[s] < 32) begin
        start_age[s] <= start_age[s] + 1;
      end else begin
        start_age[s] <= 0;
      end
      if (rst_n && !WRITE[s] && start_age[s] == 32) begin
        assert (ready[s])
          else $error("store: read engine %0d not ready 32 cycles after its start", s);
      end
    end
  end

endmodule
