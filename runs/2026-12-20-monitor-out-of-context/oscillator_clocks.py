# nextpnr pre-pack script: each measured clock a third above its own frequency
for index, megahertz in enumerate([40.08, 40.08, 80.16, 80.16, 120.24, 40.08, 125.0, 125.0]):
    ctx.addClock("measured_clk[%d]" % index, megahertz * 4 / 3)
