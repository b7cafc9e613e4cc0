// Testbench formats, CRC and record helpers
package mogote_tb_pkg;

  localparam logic [15:0] SYNC_WORD = 16'hA55A;
  localparam logic [13:0] KEY_MASK  = 14'h3FFF;

  // Frame FIFO, in whole frames
  localparam int FIFO_DEPTH = 12;
  localparam int XOFF_MARK  = 8;

  // Register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_KEY_INTERVAL = 12'h00C;
  localparam logic [11:0] REG_STALL_LIMIT  = 12'h010;
  localparam logic [11:0] REG_TRIGGER      = 12'h014;
  localparam logic [11:0] REG_WINDOW       = 12'h018;
  localparam logic [11:0] REG_HOST_BASE_LO = 12'h020;
  localparam logic [11:0] REG_HOST_BASE_HI = 12'h024;
  localparam logic [11:0] REG_HOST_SIZE    = 12'h028;
  localparam logic [11:0] REG_HOST_HEAD    = 12'h02C;
  localparam logic [11:0] REG_HOST_TAIL    = 12'h030;
  localparam logic [11:0] REG_WIN_FIRST    = 12'h040;
  localparam logic [11:0] REG_WIN_LAST     = 12'h044;
  localparam logic [11:0] REG_WIN_ROWS     = 12'h048;
  localparam logic [11:0] REG_WIN_HOST     = 12'h04C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h050;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h054;
  localparam logic [11:0] REG_BAD_FRAMES   = 12'h080;
  localparam logic [11:0] REG_LOCK_LOSSES  = 12'h084;
  localparam logic [11:0] REG_OVERFLOWS    = 12'h088;
  localparam logic [11:0] REG_DISCARDS     = 12'h08C;
  localparam logic [11:0] REG_STALLS       = 12'h0C0;
  localparam logic [11:0] REG_MERGED       = 12'h0D0;
  localparam logic [11:0] REG_ROWS_WRITTEN = 12'h0D4;
  localparam logic [11:0] REG_TRIGGERS     = 12'h0D8;
  localparam logic [11:0] REG_AXI_ERRORS   = 12'h0DC;

  // CTRL and STATUS fields
  localparam int CTRL_ARM      = 8;
  localparam int CTRL_SW_TRIG  = 9;
  localparam int CTRL_CLOSE    = 10;
  localparam int ST_ORDER      = 4;
  localparam int ST_AXI_ERROR  = 5;
  localparam int ST_REF_INC    = 6;
  localparam int ST_RING_FULL  = 7;

  localparam int WIN_IDLE     = 0;
  localparam int WIN_ARMED    = 1;
  localparam int WIN_OPEN     = 2;
  localparam int WIN_DRAINING = 3;

  // One frame as the bench sent it
  typedef struct packed {
    logic [447:0] samples;
    logic [47:0]  tag;
    logic [63:0]  sent_ps;
    logic         bad_crc;
    logic         bad_sync;
    logic         may_miss;
    logic         must_miss;
    logic         key_ok;
  } frame_t;

  // One record as parsed from a drained window
  typedef struct packed {
    logic [13:0][31:0] words;
    logic [47:0]       tag;
    logic [13:0]       mask;
    logic [1:0]        chan;
    logic [4:0]        len;
    logic [15:0]       row;
    logic [4:0]        offset;
  } record_t;

  // CRC-32 as in Ethernet and zlib, reflected, one byte a step
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] frame_crc(logic [511:0] frame);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int byte_index = 0; byte_index < 64; byte_index++)
      crc = crc32_byte(crc, frame[8*byte_index +: 8]);
    return ~crc;
  endfunction

  function automatic int popcount14(logic [13:0] mask);
    int count = 0;
    for (int k = 0; k < 14; k++)
      count += int'(mask[k]);
    return count;
  endfunction

  function automatic logic [13:0] xor_mask(logic [447:0] now, logic [447:0] previous);
    logic [13:0] mask;
    for (int k = 0; k < 14; k++)
      mask[k] = (now[32*k +: 32] ^ previous[32*k +: 32]) != 32'd0;
    return mask;
  endfunction

  // Sign of the 48-bit modular difference, ties broken by channel
  function automatic bit is_after(logic [47:0] tag_b, logic [1:0] chan_b, logic [47:0] tag_a, logic [1:0] chan_a);
    logic [47:0] diff = tag_b - tag_a;
    if (diff == 48'd0)
      return chan_b > chan_a;
    return !diff[47];
  endfunction

endpackage
