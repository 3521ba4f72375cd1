# Floorplan check input

bad_floorplan.def is written by hand. It is a small floorplan that breaks the floorplan rules (a turned macro in the keep-out, pads out of their slots, a port wired on TopMetal2 and more), and `make check-floorplan` requires flow/check_floorplan.py to reject it.
