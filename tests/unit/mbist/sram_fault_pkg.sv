// ---------------------------------------------------------------
// sram_fault_pkg.sv : fault chosen for the faulty SRAM models
// ---------------------------------------------------------------

package sram_fault_pkg;

  // ---------------------------------------------------------------
  // Fault kinds and ports
  // ---------------------------------------------------------------

  localparam int KIND_NONE     = 0;
  localparam int KIND_STUCK0   = 1;
  localparam int KIND_STUCK1   = 2;
  localparam int KIND_COUPLING = 3;
  localparam int KIND_DECODER  = 4;
  localparam int KIND_MASK     = 5;

  localparam int PORT_A        = 0;
  localparam int PORT_B        = 1;
  localparam int PORT_BOTH     = 2;

  localparam int MACROS        = 10;

  typedef struct {
    int macro;
    int port;
    int kind;
    int address;
    int bit_index;
    int aggressor_address;
    int aggressor_bit;
    int address_bit;
  } fault_t;

  // ---------------------------------------------------------------
  // Shared state
  // ---------------------------------------------------------------

  // The testbench changes the fault between tests, and every model
  // reads it at each access.
  fault_t fault = '{macro: 0, port: PORT_A, kind: KIND_NONE, address: 0, bit_index: 0,
                    aggressor_address: 0, aggressor_bit: 0, address_bit: 0};

  // clock edges with BIST_EN high, a counter for each macro and port
  longint bist_en_edges [MACROS][2];

  // First test read that returns other data than a fault-free array
  // would, as the BIST_EN edge count of its port. The testbench clears
  // it before each test.
  longint fault_read_edge = -1;
  int     fault_read_port = 0;

  // accesses made next to a change of BIST_EN
  int     rule_violations;

  // ---------------------------------------------------------------
  // Fault lookup
  // ---------------------------------------------------------------

  function automatic bit fault_on(int macro);
    return fault.kind != KIND_NONE && fault.macro == macro;
  endfunction

  function automatic bit port_fault_on(int macro, int port, int kind);
    return fault_on(macro) && fault.kind == kind && (fault.port == PORT_BOTH || fault.port == port);
  endfunction

  function automatic string fault_text(fault_t value);
    case (value.kind)
      KIND_NONE:     return "none";
      KIND_STUCK0:   return $sformatf("macro %0d row %0d bit %0d stuck-at-0", value.macro, value.address,
                                      value.bit_index);
      KIND_STUCK1:   return $sformatf("macro %0d row %0d bit %0d stuck-at-1", value.macro, value.address,
                                      value.bit_index);
      KIND_COUPLING: return $sformatf("macro %0d coupling, aggressor %0d bit %0d, victim %0d bit %0d",
                                      value.macro, value.aggressor_address, value.aggressor_bit,
                                      value.address, value.bit_index);
      KIND_DECODER:  return $sformatf("macro %0d port %0d address bit %0d stuck at 0", value.macro,
                                      value.port, value.address_bit);
      KIND_MASK:     return $sformatf("macro %0d port %0d mask bit %0d stuck enabled", value.macro,
                                      value.port, value.bit_index);
      default:       return $sformatf("kind %0d", value.kind);
    endcase
  endfunction

endpackage
