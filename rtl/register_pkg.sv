// Register access status codes and domain numbers
package register_pkg;

  typedef enum logic [2:0] {
    STATUS_DONE         = 3'd0,
    STATUS_BAD_ADDRESS  = 3'd1,
    STATUS_DOMAIN_ERROR = 3'd2,
    STATUS_ABORTED      = 3'd3,
    STATUS_BAD_REQUEST  = 3'd4
  } status_t;

  typedef enum logic [2:0] {
    DOMAIN_NONE       = 3'd0,
    DOMAIN_ETHERNET   = 3'd1,
    DOMAIN_OSCILLATOR = 3'd2,
    DOMAIN_PIPELINE   = 3'd3,
    DOMAIN_LEFT       = 3'd4,
    DOMAIN_RIGHT      = 3'd5
  } domain_t;

  // Target domain of an address, DOMAIN_NONE in the gaps of the map
  function automatic domain_t address_domain(input logic [15:0] address);
    if (address <= 16'h000F)                          return DOMAIN_ETHERNET;
    if (address <= 16'h001F)                          return DOMAIN_OSCILLATOR;
    if (address <= 16'h0028)                          return DOMAIN_PIPELINE;
    if (address <= 16'h002B)                          return DOMAIN_RIGHT;
    if (address <= 16'h003F)                          return DOMAIN_PIPELINE;
    if (address <= 16'h004F)                          return DOMAIN_OSCILLATOR;
    if (address >= 16'h0100 && address <= 16'h013F)   return DOMAIN_LEFT;
    if (address >= 16'h0140 && address <= 16'h0187)   return DOMAIN_RIGHT;
    if (address >= 16'h0190 && address <= 16'h019F)   return DOMAIN_LEFT;
    if (address >= 16'h01A0 && address <= 16'h01AF)   return DOMAIN_RIGHT;
    if (address >= 16'h0200 && address <= 16'h02FF)   return DOMAIN_PIPELINE;
    if (address == 16'h0307)                          return DOMAIN_ETHERNET;
    if (address >= 16'h0300 && address <= 16'h03FF)   return DOMAIN_PIPELINE;
    if (address >= 16'h0400 && address <= 16'h04FF)   return DOMAIN_ETHERNET;
    if (address >= 16'h0500 && address <= 16'h05FF)   return DOMAIN_PIPELINE;
    return DOMAIN_NONE;
  endfunction

endpackage
