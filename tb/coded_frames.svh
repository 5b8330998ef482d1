// Frames built by the bench from the chapter "Decoding arithmetic", for the
// cases that the reference model's cases do not cover. A noiseless codeword
// decodes to its own information bits, so these frames need no model.

localparam logic [6:0] GENERATORS [4] = '{7'o133, 7'o171, 7'o145, 7'o133};

// Part B and the tail may differ between levels
typedef struct {
    int          modulation;   // 0 4-QAM, 1 16-QAM, 2 64-QAM
    int          iterations;
    int          metric_shift;
    int          cells;
    int          cells_a;
    int          steps_a;
    int          steps_b [3];
    int          period_a;
    logic [31:0] pattern_a;
    int          period_b;
    logic [31:0] pattern_b;
    logic [23:0] tail [3];
    logic [8:0]  pass1_use;
} coded_frame_t;

// Information bits of each level, filled by the caller, and the code bits
bit coded_info [3][16384];
bit coded_bits [3][16384];

function automatic int level_count(input int modulation);
    return modulation + 1;
endfunction

// Append a register write, a cell or a byte to the case tables
function automatic void append_register(input logic [6:0] address, input logic [15:0] data);
    reg_words[regs_loaded] = {1'b0, 9'd0, address, data};
    regs_loaded++;
endfunction

function automatic void append_cell(input logic [15:0] value);
    cell_words[cells_loaded] = {1'b0, value};
    cells_loaded++;
endfunction

function automatic void append_byte(input logic [7:0] value);
    byte_words[bytes_loaded] = {1'b0, value};
    bytes_loaded++;
endfunction

// Open a frame in the tables and write its staging set
function automatic int open_frame(input coded_frame_t frame);
    int index;
    int block;

    index                   = frame_count;
    frame_cell_first[index] = cells_loaded;
    frame_byte_first[index] = bytes_loaded;
    frame_reg_first[index]  = regs_loaded;

    append_register(7'h10, 16'(frame.modulation | (frame.iterations << 2) | (frame.metric_shift << 4)));
    append_register(7'h11, 16'(frame.cells));
    append_register(7'h12, 16'(frame.cells_a));
    append_register(7'h13, 16'(frame.pass1_use));
    append_register(7'h14, 16'h0000);
    for (int level = 0; level < level_count(frame.modulation); level++) begin
        block = 'h20 + 16 * level;
        append_register(7'(block + 0), 16'h0000);
        append_register(7'(block + 1), 16'(frame.steps_a));
        append_register(7'(block + 2), 16'(frame.steps_b[level]));
        append_register(7'(block + 3), 16'(frame.period_a | (frame.period_b << 4)));
        append_register(7'(block + 4), frame.pattern_a[15:0]);
        append_register(7'(block + 5), frame.pattern_a[31:16]);
        append_register(7'(block + 6), frame.pattern_b[15:0]);
        append_register(7'(block + 7), frame.pattern_b[31:16]);
        append_register(7'(block + 8), frame.tail[level][15:0]);
        append_register(7'(block + 9), 16'(frame.tail[level][23:16]));
    end
    frame_reg_count[index] = regs_loaded - frame_reg_first[index];
    return index;
endfunction

function automatic void close_frame(input int index);
    frame_cells[index] = cells_loaded - frame_cell_first[index];
    frame_bytes[index] = bytes_loaded - frame_byte_first[index];
    frame_count++;
endfunction

// Output order: part A of every level, then part B, packed first bit in bit 7
function automatic void append_output(input coded_frame_t frame);
    logic [7:0] value;
    int         count;

    value = '0;
    count = 0;
    for (int part = 0; part < 2; part++)
        for (int level = 0; level < level_count(frame.modulation); level++)
            for (int t = (part == 0 ? 0 : frame.steps_a); t < (part == 0 ? frame.steps_a : frame.steps_a + frame.steps_b[level]); t++) begin
                value[7 - count] = coded_info[level][t];
                count++;
                if (count == 8) begin
                    append_byte(value);
                    value = '0;
                    count = 0;
                end
            end
    if (count != 0)
        append_byte(value);
endfunction

// Whether output r of step t of a level is sent
function automatic bit transmitted(input coded_frame_t frame, input int level, input int t, input int r);
    if (t < frame.steps_a)
        return frame.pattern_a[4 * (t % frame.period_a) + r];
    if (t < frame.steps_a + frame.steps_b[level])
        return frame.pattern_b[4 * ((t - frame.steps_a) % frame.period_b) + r];
    return frame.tail[level][4 * (t - frame.steps_a - frame.steps_b[level]) + r];
endfunction

// A component value from the level bits of one channel bit
function automatic logic [5:0] component(input int modulation, input bit [2:0] bits);
    case (modulation)
        0:       return 6'(16 * (1 - 2 * int'(bits[0])));
        1:       return 6'(8 * (3 - 2 * (int'(bits[0]) + 2 * int'(bits[1]))));
        default: return 6'(4 * (7 - 2 * (int'(bits[0]) + 2 * int'(bits[1]) + 4 * int'(bits[2]))));
    endcase
endfunction

// A frame of noiseless cells with channel state 15, no interleaving, the same
// puncturing on every level and coded_info as its information bits
task automatic add_coded_frame(input coded_frame_t frame, output int index);
    int         count;
    int         count_a;
    logic [6:0] register;
    bit [2:0]   bits;

    for (int level = 0; level < level_count(frame.modulation); level++) begin
        register = '0;
        count    = 0;
        count_a  = 0;
        for (int t = 0; t < frame.steps_a + frame.steps_b[level] + 6; t++) begin
            register = {(t < frame.steps_a + frame.steps_b[level]) ? coded_info[level][t] : 1'b0, register[6:1]};
            for (int r = 0; r < 4; r++)
                if (transmitted(frame, level, t, r)) begin
                    if (count < 16384)
                        coded_bits[level][count] = ^(register & GENERATORS[r]);
                    count++;
                end
            if (t == frame.steps_a - 1)
                count_a = count;
        end
        if (count != 2 * frame.cells || count_a != 2 * frame.cells_a)
            fail($sformatf("bench frame: level %0d has %0d code positions, %0d in part A, for %0d cells", level, count,
                           count_a, frame.cells));
    end

    index = open_frame(frame);
    for (int n = 0; n < frame.cells; n++) begin
        logic [5:0] value [2];
        for (int q = 0; q < 2; q++) begin
            bits = '0;
            for (int level = 0; level < level_count(frame.modulation); level++)
                bits[level] = coded_bits[level][2 * n + q];
            value[q] = component(frame.modulation, bits);
        end
        append_cell({value[0], value[1], 4'd15});
    end
    append_output(frame);
    close_frame(index);
endtask

// Random information bits for every level
function automatic void random_info(input coded_frame_t frame);
    for (int level = 0; level < 3; level++)
        for (int t = 0; t < 16384; t++)
            coded_info[level][t] = (t < frame.steps_a + frame.steps_b[level]) ? 1'($urandom) : 1'b0;
endfunction

// Rate 1/2 over one part, with a tail of six two-bit steps
function automatic coded_frame_t half_rate_frame(input int modulation, input int cells);
    coded_frame_t frame;
    frame.modulation   = modulation;
    frame.iterations   = 0;
    frame.metric_shift = 0;
    frame.cells        = cells;
    frame.cells_a      = 0;
    frame.steps_a      = 0;
    frame.steps_b      = '{cells - 6, cells - 6, cells - 6};
    frame.period_a     = 1;
    frame.pattern_a    = 32'h3;
    frame.period_b     = 1;
    frame.pattern_b    = 32'h3;
    frame.tail         = '{24'h333333, 24'h333333, 24'h333333};
    frame.pass1_use    = '0;
    return frame;
endfunction

// A 4-QAM frame of a few cells
task automatic add_small_frame(input int cells, output int index);
    coded_frame_t frame;
    frame = half_rate_frame(0, cells);
    random_info(frame);
    add_coded_frame(frame, index);
endtask

// 16 cells of 64-QAM in two parts of eight, so that every segment of the
// output is short: part A gives each level four information bits at rate 1/4
// and part B one at rate 1/4 before the tail
task automatic add_short_segments_frame(output int index);
    coded_frame_t frame;
    frame           = half_rate_frame(2, 16);
    frame.cells_a   = 8;
    frame.steps_a   = 4;
    frame.pattern_a = 32'hF;
    frame.steps_b   = '{1, 1, 1};
    frame.pattern_b = 32'hF;
    random_info(frame);
    add_coded_frame(frame, index);
endtask

// 40 cells of 64-QAM whose last three output segments are short: part A
// gives each level 62 information bits at rate 1, and part B four, four and
// three before tails of 14, 14 and 15 bits. The three parts B straddle the
// end of the first decision word and come out back to back at the frame's
// end, where the stream has no long part left to read ahead in.
task automatic add_short_tail_frame(output int index);
    coded_frame_t frame;
    frame              = half_rate_frame(2, 40);
    frame.metric_shift = 1;
    frame.cells_a      = 31;
    frame.steps_a      = 62;
    frame.pattern_a    = 32'h1;
    frame.steps_b      = '{4, 4, 3};
    frame.pattern_b    = 32'h1;
    frame.tail         = '{24'h333377, 24'h333377, 24'h333777};
    random_info(frame);
    add_coded_frame(frame, index);
endtask

// The last decision word written by a spill, after a frame that left ones there.
// The first frame is 4-QAM with information bits 64 and 65 set, which its final
// pass writes to word 2 of decision memory 0. The second is 33 cells of 16-QAM
// with one iteration, rate 1/2 and a last tail step of four bits, so level 0
// re-encodes 66 bits and the last two spill into word 2. Every cell but the
// last has channel state 0 and gives metrics of magnitude 0. The last cell is
// I = Q = 0 with channel state 15: level 0 learns nothing from it and decodes
// zeros, and in pass 1 level 1 knows b0 = 0 there, so its last two code bits,
// outputs 2 and 3 of the last tail step, are 1 with magnitude 7. Every output
// of that step is the last information bit, so level 1 decodes 25 zeros and a
// one. Had level 1 seen the ones of the frame before, it would decode zeros.
task automatic add_spill_frames(output int first, output int second);
    coded_frame_t frame;

    frame = half_rate_frame(0, 80);
    random_info(frame);
    coded_info[0][64] = 1'b1;
    coded_info[0][65] = 1'b1;
    add_coded_frame(frame, first);

    frame            = half_rate_frame(1, 33);
    frame.iterations = 1;
    frame.steps_b    = '{26, 26, 26};
    frame.tail       = '{24'hF33333, 24'hF33333, 24'hF33333};
    frame.pass1_use  = 9'b000_001_000;
    second           = open_frame(frame);
    for (int n = 0; n < 32; n++)
        append_cell({12'($urandom), 4'd0});
    append_cell(16'h000F);
    for (int level = 0; level < 3; level++)
        for (int t = 0; t < 16384; t++)
            coded_info[level][t] = 1'b0;
    coded_info[1][25] = 1'b1;
    append_output(frame);
    close_frame(second);
endtask
