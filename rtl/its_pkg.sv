// Fujairah-ITS package

package its_pkg;

  // sizing
  parameter int SLOT_COUNT = 24;
  localparam int SLOT_W = 6;

  // identifier and address widths
  localparam int DEVICE_W = 20;
  localparam int EVENT_W = 16;
  localparam int VPE_W = 16;
  localparam int VINTID_W = 16;
  localparam int REDIST_W = 16;
  localparam int PA_W = 48;
  localparam int BASE_W = 36;
  localparam int ITT_SIZE_W = 5;

  // memory link
  localparam int MEM_DATA_W = 256;
  localparam int MEM_BE_W = 32;
  localparam int MEM_TAG_W = 8;
  localparam logic [1:0] TAG_WALK = 2'd0;
  localparam logic [1:0] TAG_PEND = 2'd1;
  localparam logic [1:0] TAG_CMD = 2'd2;

  // forward link
  localparam int CREDIT_W = 6;
  localparam logic [1:0] FWD_INTERRUPT = 2'd0;
  localparam logic [1:0] FWD_DOORBELL = 2'd1;
  localparam logic [1:0] FWD_DESCHED_ACK = 2'd2;
  localparam logic [1:0] FWD_RESIDENT_ACK = 2'd3;

  // residency link
  localparam logic [1:0] RES_RESIDENT = 2'd0;
  localparam logic [1:0] RES_DESCHEDULED = 2'd1;
  localparam logic [1:0] RES_TABLE_WRITTEN = 2'd2;

  // command link opcodes
  localparam logic [3:0] CMD_INV_EVENT = 4'd1;
  localparam logic [3:0] CMD_INV_DEVICE = 4'd2;
  localparam logic [3:0] CMD_INV_VPE = 4'd3;
  localparam logic [3:0] CMD_INV_ALL = 4'd4;
  localparam logic [3:0] CMD_SYNC = 4'd5;

  // invalidation key kinds
  localparam logic [2:0] KEY_EVENT = 3'd1;
  localparam logic [2:0] KEY_DEVICE = 3'd2;
  localparam logic [2:0] KEY_VPE = 3'd3;
  localparam logic [2:0] KEY_ALL = 3'd4;

  // event counters in the register block
  localparam int COUNT_FORWARDED = 0;
  localparam int COUNT_PENDED = 1;
  localparam int COUNT_DOORBELL = 2;
  localparam int COUNT_RANGE_DROP = 3;
  localparam int COUNT_UNMAPPED = 4;
  localparam int COUNT_MEM_ERROR = 5;
  localparam int COUNT_PROTOCOL_ERROR = 6;
  localparam int COUNT_CMD_ERROR = 7;
  localparam int COUNT_EVENTS = 8;

  // macro count and fail-bit order
  localparam int MACRO_COUNT = 11;

endpackage
