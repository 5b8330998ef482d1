// SPI mode 0 target, oversampled by the core clock.
// The pins pass through two-flop synchronizers and the SCK edges are found
// by comparing successive samples. One 16-bit shift register takes MOSI on
// every rising edge, and for a read it is loaded with the register's value
// after the address byte, so its top bit drives MISO at each falling edge.
module spi_target (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    output logic [6:0]  register_address,
    output logic        register_write,
    output logic [15:0] register_write_data,
    input  logic [15:0] register_read_data
);

    localparam logic [4:0] ADDRESS_BITS = 5'd8;
    localparam logic [4:0] FRAME_BITS   = 5'd24;

    // Pin synchronizers
    logic sck_sync;
    logic cs_n_sync;
    logic mosi_sync;

    sync_two_flop u_sck_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (spi_sck),
        .data_out (sck_sync)
    );

    // The select synchronizer runs through reset, so that at the release it
    // shows whether a transaction had already begun.
    sync_two_flop #(.FREE_RUNNING(1'b1)) u_cs_n_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (spi_cs_n),
        .data_out (cs_n_sync)
    );

    sync_two_flop u_mosi_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (spi_mosi),
        .data_out (mosi_sync)
    );

    // SCK edges and select
    logic sck_previous;
    logic sck_rise;
    logic sck_fall;
    logic selected;

    assign sck_rise = sck_sync & ~sck_previous;
    assign sck_fall = ~sck_sync & sck_previous;
    assign selected = ~cs_n_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sck_previous <= 1'b0;
        end else begin
            sck_previous <= sck_sync;
        end
    end

    // Select seen high since reset
    // A transaction that began before the release is ignored up to its end,
    // since its first bits were lost in reset.
    logic idle_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_seen <= 1'b0;
        end else if (!selected) begin
            idle_seen <= 1'b1;
        end
    end

    // Bit counter
    logic [4:0] bit_count;
    logic       bit_taken;

    assign bit_taken = selected & idle_seen & sck_rise & (bit_count != FRAME_BITS);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count <= '0;
        end else if (!selected) begin
            bit_count <= '0;
        end else if (bit_taken) begin
            bit_count <= bit_count + 5'd1;
        end
    end

    // Command byte
    logic        address_done;
    logic        read_command;
    logic        read_load;
    logic [15:0] shift_data;

    assign address_done = bit_taken & (bit_count == ADDRESS_BITS - 5'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_command     <= 1'b0;
            register_address <= '0;
            read_load        <= 1'b0;
        end else begin
            if (address_done) begin
                read_command     <= shift_data[6];
                register_address <= {shift_data[5:0], mosi_sync};
            end
            read_load <= address_done & shift_data[6];
        end
    end

    // Shift register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_data <= '0;
        end else if (read_load) begin
            shift_data <= register_read_data;
        end else if (bit_taken) begin
            shift_data <= {shift_data[14:0], mosi_sync};
        end
    end

    assign register_write_data = shift_data;

    // Write strobe after the last data bit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_write <= 1'b0;
        end else begin
            register_write <= bit_taken & (bit_count == FRAME_BITS - 5'd1) & ~read_command;
        end
    end

    // MISO
    logic read_data_phase;

    assign read_data_phase = read_command & (bit_count >= ADDRESS_BITS) & (bit_count != FRAME_BITS);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_miso <= 1'b0;
        end else if (!selected) begin
            spi_miso <= 1'b0;
        end else if (sck_fall) begin
            spi_miso <= read_data_phase & shift_data[15];
        end
    end

endmodule
