package wdn_tb_pkg;

  // registers
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h001;
  localparam int ADDR_COMMIT = 'h002;
  localparam int ADDR_STATUS = 'h003;
  localparam int ADDR_ERROR_FLAGS = 'h004;
  localparam int ADDR_FRAMES_IN_0 = 'h008;
  localparam int ADDR_FRAMES_IN_1 = 'h009;
  localparam int ADDR_FRAMES_OUT_0 = 'h00A;
  localparam int ADDR_FRAMES_OUT_1 = 'h00B;
  localparam int ADDR_START_ERRORS = 'h00C;
  localparam int ADDR_INPUT_ERRORS = 'h00D;
  localparam int ADDR_PLANE_0 = 'h010;
  localparam int ADDR_PLANE_1 = 'h020;
  localparam int ADDR_FRAME_WIDTH = 'h080;
  localparam int ADDR_FRAME_HEIGHT = 'h081;
  localparam int ADDR_NOISE_VAR = 'h088;
  localparam int ADDR_STRENGTH = 'h091;
  localparam int ADDR_PARENT_SCALE = 'h094;
  localparam int COMMITTED_OFFSET = 'h040;

  localparam int COMMIT_PLANE_0 = 1;
  localparam int COMMIT_PLANE_1 = 2;
  localparam int COMMIT_SHARED = 4;

  localparam int FLAG_START = 1;
  localparam int FLAG_INPUT = 2;
  localparam int FLAG_RING = 4;

  // flops in each reset synchronizer
  localparam int SYNC_CYCLES = 3;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;

  // writes to these must be answered and change nothing
  localparam int READ_ONLY_PROBE [24] = '{
    'h000, 'h003, 'h005, 'h008, 'h009, 'h00A, 'h00B, 'h00C, 'h00D, 'h00E, 'h014, 'h030,
    'h041, 'h050, 'h053, 'h060, 'h07F, 'h082, 'h09A, 'h0C0, 'h0D9, 'h0FF, 'h100, 'hFFF};

  // images and input faults
  localparam int IMAGE_PHANTOM = 0;
  localparam int IMAGE_BLOCKS = 1;
  localparam int IMAGE_EXTREME = 2;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_EARLY_LAST = 1;
  localparam int FAULT_NO_LAST = 2;
  localparam int FAULT_OFF_CADENCE = 3;
  localparam int FAULT_MISSING_BEAT = 4;
  localparam int FAULT_USER_INSIDE = 5;

  typedef struct {
    int width;
    int height;
    int plane;
    int image;
    int seed;
    int fault;
    int fault_beat;
    string expected;
  } frame_t;

  typedef struct {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
  } plane_set_t;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    else if (errors == 41)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  function automatic longint latency(int width);
    return 33 * width / 2 + 96;
  endfunction

  function automatic logic [31:0] register_mask(int address);
    case (address)
      ADDR_ID: return 32'hFFFF_FFFF;
      ADDR_CONTROL, ADDR_CONTROL + COMMITTED_OFFSET: return 32'h1;
      ADDR_STATUS: return 32'h3;
      ADDR_ERROR_FLAGS: return 32'h7;
      ADDR_FRAMES_IN_0, ADDR_FRAMES_IN_1, ADDR_FRAMES_OUT_0, ADDR_FRAMES_OUT_1,
      ADDR_START_ERRORS, ADDR_INPUT_ERRORS: return 32'hFFFF;
      default: ;
    endcase
    if (address >= 'h010 && address < 'h080) begin
      if ((address & 'h0F) > 3 || (address & 'h30) == 'h30 || (address & 'h30) == 0)
        return 0;
      case (address & 3)
        0: return 32'hFFFF;
        1: return 32'hFF_FFFF;
        2: return 32'hFF_FFFF;
        default: return 32'hFFFF_FFFF;
      endcase
    end
    if (address >= 'h080 && address < 'h100) begin
      int offset = address & 'h3F;
      if (offset <= 1) return 32'hFFF;
      if (offset >= 'h08 && offset <= 'h10) return 32'hFFFF;
      if (offset >= 'h11 && offset <= 'h13) return 32'hFF;
      if (offset >= 'h14 && offset <= 'h19) return 32'hFFFF;
    end
    return 0;
  endfunction

  function automatic bit is_staging(int address);
    return register_mask(address) != 0
      && (address == ADDR_CONTROL
          || (address >= 'h010 && address < 'h040)
          || (address >= 'h080 && address < 'h0C0));
  endfunction

  // status and counters change under the core, so their reads are checked by the caller
  function automatic bit is_volatile(int address);
    return address == ADDR_STATUS || address == ADDR_ERROR_FLAGS
      || (address >= ADDR_FRAMES_IN_0 && address <= ADDR_INPUT_ERRORS);
  endfunction

  // synthetic images, mirrored exactly by the vector generator
  function automatic int unsigned mix32(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E37_79B1 + b * 32'h85EB_CA77 + c * 32'hC2B2_AE3D;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int clamp16(longint value);
    if (value < 0) return 0;
    if (value > 65535) return 65535;
    return int'(value);
  endfunction

  function automatic int pixel(int image, int seed, int x, int y, int width, int height);
    longint value;
    longint amplitude;
    longint dx;
    longint dy;
    int unsigned h;
    int band;
    case (image)
      IMAGE_PHANTOM: begin
        value = 3000 + x * 6000 / width + y * 4000 / height;
        dx = x - width / 3;
        dy = y - height / 2;
        if (dx * dx + 64 * dy * dy < (width / 8) * (width / 8))
          value += 12000;
        if ((x / 48) % 5 == 2)
          value += 20000;
        if (y >= 3 * height / 4 && x >= width / 2)
          value += 6000;
        amplitude = 64 + value / 128;
        h = mix32(seed, x, y);
        value += longint'(h % (2 * amplitude + 1)) - amplitude;
        return clamp16(value);
      end
      IMAGE_BLOCKS: begin
        h = mix32(seed, x / 40, y / 6);
        case (h % 5)
          0: value = 0;
          1: value = 65535;
          2: value = 800;
          3: value = 21000;
          default: value = 47000;
        endcase
        if (x >= 3 * width / 4)
          value += longint'(mix32(seed + 1, x, y) % 129) - 64;
        return clamp16(value);
      end
      default: begin
        band = x * 8 / width;
        h = mix32(seed, x, y);
        case (band)
          0: return ((x + y) & 1) ? 65535 : 0;
          1: return int'(h & 'hFFFF);
          2: return 65535;
          3: return 0;
          4: return (x & 1) ? 65535 : 0;
          5: return (y & 1) ? 65535 : 0;
          6: return (h % 97 == 0) ? 65535 : 100;
          default: return (x * 64 + y * 512) & 'hFFFF;
        endcase
      end
    endcase
  endfunction

endpackage
