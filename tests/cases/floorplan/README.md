# Floorplan check input

bad_floorplan.def is written by hand. It is a small floorplan that breaks the floorplan rules (a turned macro in the keep-out, pads out of their slots, a port wired on TopMetal2 and more), and `make check-floorplan` requires flow/check_floorplan.py to reject it.

bad_layers.py takes the routed DEF of the final stage and writes a copy in which one signal net has a wire on TopMetal2, another has a via up to TopMetal2, and IOVDD and the core_clk pad net each carry a TopMetal2 stripe, together with expected.txt, the findings that flow/check_floorplan.py must give. `make check-floorplan-final` requires the copy to fail with exactly those findings, while the final DEF itself passes.
