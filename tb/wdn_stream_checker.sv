module wdn_stream_checker (
  input logic        clk,
  input longint      cycle,
  input logic        tvalid,
  input logic [63:0] tdata,
  input logic        tuser,
  input logic        tlast,
  input logic        tid
);
  import wdn_tb_pkg::*;

  // times are rising edges: the one that samples the first input beat, and the one after which
  // an output beat is on m_axis (seen here at the following falling edge).
  typedef struct {
    longint input_edge;
    int width;
    int height;
    int plane;
    string file;
  } expected_frame_t;

  expected_frame_t pending[$];
  expected_frame_t current;
  // bit 64 stays set where the file gave no value
  logic [64:0] beats [0:65535];

  bit checking = 0;
  bit active = 0;
  bit stopped = 0;
  bit late_reported = 0;
  longint base = 0;
  int beat = 0;
  int beat_count = 0;
  int frame_errors = 0;
  longint quiet_from = 0;
  longint allowed_until = -1;

  int frames_done = 0;
  longint first_output [$];
  longint last_output [$];
  longint latencies [$];

  function automatic void expect_frame(longint input_edge, int width, int height, int plane, string file);
    pending.push_back('{input_edge: input_edge, width: width, height: height, plane: plane, file: file});
  endfunction

  function automatic void start_checking(longint from);
    checking = 1;
    quiet_from = from;
  endfunction

  // A core reset whose low level is first sampled at edge sampled_at stops the output by the
  // fourth edge after rst_n falls, so beats may leave up to sampled_at + 2 and not after.
  function automatic void core_reset(longint sampled_at);
    pending.delete();
    allowed_until = active ? sampled_at + 2 : -1;
    quiet_from = sampled_at + 3;
  endfunction

  function automatic bit idle();
    return !active && pending.size() == 0;
  endfunction

  function automatic void report(string message);
    frame_errors++;
    if (frame_errors <= 8)
      fail({"m_axis: ", message});
  endfunction

  function automatic void load(expected_frame_t frame);
    current = frame;
    beat_count = frame.width / 4 * frame.height;
    for (int i = 0; i < beat_count; i++)
      beats[i] = {1'b1, 64'h0};
    $readmemh(frame.file, beats, 0, beat_count - 1);
    if (beats[beat_count - 1][64])
      fail($sformatf("expected output %s holds fewer than %0d beats", frame.file, beat_count));
    frame_errors = 0;
    beat = 0;
    stopped = 0;
    active = 1;
  endfunction

  function automatic void check_beat();
    int per_line = current.width / 4;
    bit last = (beat % per_line) == per_line - 1;
    if (tdata !== beats[beat][63:0])
      report($sformatf("%s line %0d beat %0d: 0x%016h, expected 0x%016h", current.file, beat / per_line,
                       beat % per_line, tdata, beats[beat][63:0]));
    if (tuser !== (beat == 0))
      report($sformatf("%s beat %0d: tuser %b", current.file, beat, tuser));
    if (tlast !== last)
      report($sformatf("%s beat %0d: tlast %b", current.file, beat, tlast));
    if (tid !== 1'(current.plane))
      report($sformatf("%s beat %0d: tid %b, expected %0d", current.file, beat, tid, current.plane));
  endfunction

  function automatic void finish_frame();
    active = 0;
    last_output.push_back(cycle);
    frames_done++;
  endfunction

  always @(negedge clk) begin
    expected_frame_t frame;
    longint measured;
    if (checking) begin
      if (active && cycle > allowed_until && allowed_until >= 0) begin
        active = 0;
        allowed_until = -1;
      end
      if (active) begin
        if (cycle == base + 2 * beat) begin
          if (stopped) begin
            if (tvalid !== 1'b0)
              report($sformatf("%s beat %0d after the output had stopped", current.file, beat));
          end else if (tvalid === 1'b1) begin
            check_beat();
          end else if (allowed_until >= 0) begin
            stopped = 1;
          end else begin
            report($sformatf("%s beat %0d missing at cycle %0d", current.file, beat, cycle));
          end
          beat++;
          if (beat == beat_count)
            finish_frame();
        end else if (tvalid !== 1'b0) begin
          report($sformatf("%s: tvalid %b between beats %0d and %0d", current.file, tvalid, beat - 1, beat));
        end
      end else if (pending.size() > 0 && tvalid === 1'b1) begin
        frame = pending.pop_front();
        measured = cycle - frame.input_edge;
        latencies.push_back(measured);
        first_output.push_back(cycle);
        if (measured != latency(frame.width))
          fail($sformatf("m_axis: %s first beat after %0d cycles, expected %0d", frame.file, measured,
                         latency(frame.width)));
        load(frame);
        base = cycle;
        late_reported = 0;
        check_beat();
        beat = 1;
      end else if (pending.size() > 0 && tvalid === 1'b0) begin
        if (!late_reported && cycle >= pending[0].input_edge + latency(pending[0].width)) begin
          fail($sformatf("m_axis: %s: no first beat at cycle %0d", pending[0].file,
                         pending[0].input_edge + latency(pending[0].width)));
          late_reported = 1;
        end
      end else if (cycle >= quiet_from && tvalid !== 1'b0) begin
        fail($sformatf("m_axis: tvalid %b at cycle %0d with no frame due", tvalid, cycle));
      end
    end
  end

endmodule
