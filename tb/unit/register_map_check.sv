// The hub's paged domain decode against register_pkg::address_domain, for every address
module register_map_check;
  import register_pkg::*;

  int mismatches = 0;
  logic [15:0] address;
  domain_t paged;

  initial begin
    for (int a = 0; a < 65536; a++) begin
      address = 16'(a);
`ifdef PLANT
      if (address[15:10] != 0) paged = DOMAIN_NONE;
`else
      if (address[15:11] != 0) paged = DOMAIN_NONE;
`endif
      else paged = address_domain({5'd0, address[10:8], address[7:0]});
      if (paged != address_domain(address)) mismatches++;
    end
    if (mismatches == 0) $display("register_map_check: PASS");
    else $display("register_map_check: FAIL, %0d addresses decode differently", mismatches);
    $finish;
  end
endmodule
