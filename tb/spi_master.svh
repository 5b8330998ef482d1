// SPI master, mode 0 at 10 MHz, one 24-bit transaction at a time

localparam real SPI_HALF_NS = 50.0;
localparam real SPI_GAP_NS  = 100.0;

bit  spi_busy;
real spi_last_edge_ns;
real commit_landed_ns;

// Actions armed for the 24th rising edge of the next write
bit  stray_on_next_write;

task automatic spi_lock();
    while (spi_busy)
        wait (!spi_busy);
    spi_busy = 1'b1;
endtask

// The write has landed in the chip: start what the tests armed for this moment
task automatic spi_write_landed(input logic [6:0] address, input logic [15:0] data);
    if (address == REG_COMMAND && data[0]) begin
        expect_ready_low = 1'b0;
        commit_landed_ns = $realtime;
    end
    if (address == REG_RESET_CONTROL && data[1:0] != 2'b00)
        fill_watch_cancel();
    if (address == REG_RESET_CONTROL && stray_on_next_write) begin
        stray_on_next_write = 1'b0;
        stray_cells_left    = STRAY_CELLS;
    end
endtask

// One transaction of length bits; bits past the 24th carry random data
task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [15:0] data,
                            input int length, output logic [15:0] value);
    logic [23:0] word;

    word  = {read, address, data};
    value = '0;
    spi_lock();
    spi_cs_n = 1'b0;

    for (int index = 0; index < length; index++) begin
        spi_mosi = (index < 24) ? word[23 - index] : 1'($urandom);
        #(SPI_HALF_NS);

        // miso just before the rising edge
        if (read && index >= 8 && index < 24)
            value[23 - index] = spi_miso;
        else if (spi_miso !== 1'b0)
            fail($sformatf("spi_miso is %b at bit %0d of a %s of 0x%02h, outside the data bits of a read",
                           spi_miso, index, read ? "read" : "write", address));

        spi_sck = 1'b1;
        if (index == 23) begin
            spi_last_edge_ns = $realtime;
            if (!read)
                spi_write_landed(address, data);
        end
        #(SPI_HALF_NS);
        spi_sck = 1'b0;
    end

    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_NS);
    if (spi_miso !== 1'b0)
        fail("spi_miso is not low with spi_cs_n high");
    spi_busy = 1'b0;
endtask

task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer(1'b0, address, data, 24, unused);
endtask

task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_transfer(1'b1, address, 16'h0000, 24, value);
endtask

task automatic spi_expect(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] expected,
                          input string context_text);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                       context_text, address, value, expected, mask));
endtask

task automatic read_status(output logic [15:0] value);
    spi_read(REG_STATUS, value);
endtask

task automatic expect_status(input logic [15:0] mask, input logic [15:0] expected, input string context_text);
    spi_expect(REG_STATUS, mask, expected, context_text);
endtask

// Poll STATUS until a bit reads as wanted
task automatic wait_status_bit(input int bit_index, input logic wanted);
    logic [15:0] value;
    forever begin
        read_status(value);
        note_status(value);
        if (value[bit_index] == wanted)
            break;
    end
endtask

// A write whose spi_cs_n falls while rst_n is low. rst_n rises release_ns
// after spi_cs_n falls, and the first rising edge of spi_sck comes
// first_edge_ns after it. The word's top bit of length goes first.
task automatic spi_write_across_reset(input logic [26:0] word, input int length, input real release_ns,
                                      input real first_edge_ns);
    spi_lock();
    spi_cs_n = 1'b0;
    fork
        begin
            #(release_ns);
            rst_n = 1'b1;
        end
        begin
            #(first_edge_ns - SPI_HALF_NS);
            for (int index = 0; index < length; index++) begin
                spi_mosi = word[length - 1 - index];
                #(SPI_HALF_NS);
                if (spi_miso !== 1'b0)
                    fail($sformatf("spi_miso is %b at bit %0d of a write begun in reset", spi_miso, index));
                spi_sck = 1'b1;
                #(SPI_HALF_NS);
                spi_sck = 1'b0;
            end
        end
    join
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_NS);
    spi_busy = 1'b0;
endtask
