// Streams a decoded frame: when its final pass ends, copies the modulation
// and part lengths, reads the information bits from the decision memories in
// multiplex-frame order (part A of each level, then part B), packs them into
// bytes with the first bit in bit 7 and sends one byte every four clk cycles.
// The port registers run on the divided clock that this unit generates, and
// on clk in test mode.
module output_stream (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              scan_en,

    // Frame whose final pass has ended, with its bank's settings
    input  logic              frame_finished,
    input  logic [1:0]        modulation,
    input  logic [2:0][13:0]  steps_a,
    input  logic [2:0][13:0]  steps_b,
    output logic              output_reading,
    output logic              output_active,
    output logic              frame_output_done,

    // Decision memory reads
    output logic              read,
    output logic [1:0]        read_memory,
    output logic [8:0]        read_address,
    input  logic [2:0][31:0]  read_data,

    // Port
    output logic              out_clk_div,
    output logic [7:0]        out_data,
    output logic              out_valid,
    output logic              out_frame_start
);

    import erdenet_pkg::*;

    typedef enum logic [1:0] {
        IDLE,
        SETUP,
        FETCH
    } fetch_state_t;

    // Frame copy
    logic [2:0]       level_present;
    logic [2:0][13:0] length_a;
    logic [2:0][13:0] length_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_present <= '0;
            length_a      <= '0;
            length_b      <= '0;
        end else if (frame_finished) begin
            case (modulation)
                QAM4:    level_present <= 3'b001;
                QAM16:   level_present <= 3'b011;
                default: level_present <= 3'b111;
            endcase
            length_a <= steps_a;
            length_b <= steps_b;
        end
    end

    // Segments
    // Segment (part, level) holds bits start to start + length - 1 of the
    // level's memory, where part B starts after part A's bits.
    fetch_state_t fetch_state;
    logic         part_b;
    logic [1:0]   level;
    logic [13:0]  segment_length;
    logic [13:0]  segment_start;
    logic [13:0]  segment_end;
    logic         segment_used;
    logic         last_segment;
    logic [8:0]   fetch_address;
    logic         first_word;
    logic         last_word;

    assign segment_length = part_b ? length_b[level] : length_a[level];
    assign segment_start  = part_b ? length_a[level] : 14'd0;
    assign segment_end    = segment_start + segment_length - 14'd1;
    assign segment_used   = level_present[level] & (segment_length != '0);
    assign last_segment   = part_b & (level == 2'd2);
    assign first_word     = fetch_address == segment_start[13:5];
    assign last_word      = fetch_address == segment_end[13:5];

    // Read slot
    // One word is read ahead into the memory's read register, and the next
    // read is issued once that word moves on into the shift word.
    logic       in_flight;
    logic       landed;
    logic [4:0] flight_first;
    logic [4:0] flight_last;
    logic [1:0] flight_memory;
    logic [4:0] landed_first;
    logic [4:0] landed_last;
    logic [1:0] landed_memory;
    logic       load_word;
    logic       slot_free;

    assign slot_free    = ~in_flight & (~landed | load_word);
    assign read         = (fetch_state == FETCH) & slot_free;
    assign read_memory  = level;
    assign read_address = fetch_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_state   <= IDLE;
            part_b        <= 1'b0;
            level         <= '0;
            fetch_address <= '0;
        end else begin
            case (fetch_state)
                IDLE: begin
                    if (frame_finished) begin
                        fetch_state <= SETUP;
                        part_b      <= 1'b0;
                        level       <= '0;
                    end
                end

                SETUP: begin
                    fetch_address <= segment_start[13:5];
                    if (segment_used) begin
                        fetch_state <= FETCH;
                    end else if (last_segment) begin
                        fetch_state <= IDLE;
                    end else begin
                        part_b <= part_b | (level == 2'd2);
                        level  <= (level == 2'd2) ? 2'd0 : level + 2'd1;
                    end
                end

                FETCH: begin
                    if (slot_free) begin
                        fetch_address <= fetch_address + 9'd1;
                        if (last_word) begin
                            if (last_segment) begin
                                fetch_state <= IDLE;
                            end else begin
                                fetch_state <= SETUP;
                                part_b      <= part_b | (level == 2'd2);
                                level       <= (level == 2'd2) ? 2'd0 : level + 2'd1;
                            end
                        end
                    end
                end

                default: begin
                    fetch_state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 1'b0;
            landed    <= 1'b0;
        end else begin
            in_flight <= read;
            landed    <= in_flight | (landed & ~load_word);
        end
    end

    // Bit range of each word
    always_ff @(posedge clk) begin
        if (read) begin
            flight_first  <= first_word ? segment_start[4:0] : 5'd0;
            flight_last   <= last_word ? segment_end[4:0] : 5'd31;
            flight_memory <= level;
        end
        if (in_flight) begin
            landed_first  <= flight_first;
            landed_last   <= flight_last;
            landed_memory <= flight_memory;
        end
    end

    // Shift word
    logic        word_valid;
    logic [31:0] word;
    logic [4:0]  word_position;
    logic [4:0]  word_last;
    logic [5:0]  word_left;
    logic [2:0]  take_count;
    logic [3:0]  take_bits;
    logic        word_done;
    logic        extract;

    // Byte queue state, declared here for the extraction condition
    localparam int QUEUE_BYTES = 8;

    logic [3:0]  queue_count;
    logic        queue_full;
    logic        queue_push;
    logic        queue_pop;
    logic [7:0]  queue_entry [QUEUE_BYTES];

    assign queue_full = queue_count == 4'(QUEUE_BYTES);

    assign word_left  = {1'b0, word_last} - {1'b0, word_position} + 6'd1;
    assign take_count = (word_left > 6'd4) ? 3'd4 : word_left[2:0];
    assign extract    = word_valid & ~queue_full;
    assign word_done  = extract & (word_left <= 6'd4);
    assign load_word  = landed & (~word_valid | word_done);

    // The window's first bit goes to bit 3, unused bits are zero
    always_comb begin
        logic [31:0] window;

        window = word >> word_position;
        for (int j = 0; j < 4; j++) begin
            take_bits[3 - j] = window[j] & (3'(j) < take_count);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= load_word | (word_valid & ~word_done);
        end
    end

    always_ff @(posedge clk) begin
        if (load_word) begin
            word          <= read_data[landed_memory];
            word_position <= landed_first;
            word_last     <= landed_last;
        end else if (extract) begin
            word_position <= word_position + 5'(take_count);
        end
    end

    // Byte assembly
    // The partial byte is kept left-aligned with zeros below, so the frame's
    // last byte needs no further filling.
    logic [7:0]  partial;
    logic [2:0]  partial_count;
    logic [11:0] merged;
    logic [3:0]  merged_count;
    logic        all_read;
    logic        flush;
    logic        producer_done;

    assign merged       = {partial, 4'b0000} | ({take_bits, 8'b0000_0000} >> partial_count);
    assign merged_count = {1'b0, partial_count} + (extract ? {1'b0, take_count} : 4'd0);

    // Everything read and shifted, only the partial byte may be left
    assign all_read      = output_active & (fetch_state == IDLE) & ~in_flight & ~landed & ~word_valid;
    assign flush         = all_read & (partial_count != '0) & ~queue_full;
    assign producer_done = all_read & (partial_count == '0);
    assign queue_push    = (extract & merged_count[3]) | flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial       <= '0;
            partial_count <= '0;
        end else if (flush) begin
            partial       <= '0;
            partial_count <= '0;
        end else if (extract) begin
            partial       <= merged_count[3] ? {merged[3:0], 4'b0000} : merged[11:4];
            partial_count <= merged_count[2:0];
        end
    end

    // Byte queue
    logic [2:0] queue_read;
    logic [2:0] queue_write;
    logic [7:0] queue_data;

    assign queue_data = flush ? partial : merged[11:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
            queue_read  <= 1'b0;
            queue_write <= 1'b0;
        end else begin
            queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
            if (queue_push) begin
                queue_write <= queue_write + 3'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_entry[queue_write] <= queue_data;
        end
    end

    // Divided clock
    // The port registers capture when phase goes from 1 to 2. Their inputs
    // change when phase goes from 3 to 0, two cycles away from either edge.
    logic [1:0] phase;
    logic       divided;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    assign divided = phase[1];

    // In test mode the port registers shift and capture on clk with the rest
    // of their chains, whatever scan_en says.
    clock_mux u_clock_mux (
        .clk_0   (divided),
        .clk_1   (clk),
        .select  (test_mode),
        .clk_out (out_clk_div)
    );

    // Frame sequence
    // Streaming starts with the queue full, or with the whole frame queued if
    // it is shorter. The reads fall behind the port's two bits a cycle only at
    // a word holding fewer than four bits of its segment, by at most three
    // bits, and at an empty segment, by two. A frame has at most nine such
    // words and six segments, so the queue's 64 bits cover every sequence.
    logic       streaming;
    logic       first_byte;
    logic       last_sent;
    logic [7:0] next_data;
    logic       next_valid;
    logic       next_start;
    logic       send;

    assign send      = (phase == 2'd3) & (streaming | queue_full | producer_done) & output_active
                     & (queue_count != '0);
    assign queue_pop = send;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_active     <= 1'b0;
            streaming         <= 1'b0;
            first_byte        <= 1'b0;
            last_sent         <= 1'b0;
            next_data         <= '0;
            next_valid        <= 1'b0;
            next_start        <= 1'b0;
            frame_output_done <= 1'b0;
        end else begin
            frame_output_done <= 1'b0;

            if (frame_finished) begin
                output_active <= 1'b1;
                first_byte    <= 1'b1;
            end

            if (phase == 2'd3) begin
                next_valid <= send;
                next_start <= send & first_byte;
                if (send) begin
                    next_data  <= queue_entry[queue_read];
                    streaming  <= 1'b1;
                    first_byte <= 1'b0;
                    last_sent  <= producer_done & (queue_count == 4'd1);
                end else if (output_active && producer_done && queue_count == '0) begin
                    last_sent <= 1'b1;
                end
            end

            // The port registers took the last byte at the edge into phase 2
            if (phase == 2'd2 && last_sent) begin
                output_active     <= 1'b0;
                streaming         <= 1'b0;
                last_sent         <= 1'b0;
                frame_output_done <= 1'b1;
            end
        end
    end

    assign output_reading = (fetch_state != IDLE) | in_flight | landed;

    // Streaming never runs dry inside a frame
    always_ff @(posedge clk) begin
        if (phase == 2'd3 && streaming && output_active && !last_sent) begin
            assert (queue_count != '0 || producer_done)
                else $error("output stream ran dry inside a frame");
        end
    end

    // Port registers
    always_ff @(posedge out_clk_div or negedge rst_n) begin
        if (!rst_n) begin
            out_data        <= '0;
            out_valid       <= 1'b0;
            out_frame_start <= 1'b0;
        end else begin
            out_data        <= next_data;
            out_valid       <= next_valid;
            out_frame_start <= next_start;
        end
    end

endmodule
