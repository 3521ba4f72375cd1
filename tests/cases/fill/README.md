# Density report input

not_a_layout.gds is written by hand. It is a line of text under a layout's name, so KLayout cannot read it, and `make fill-bad` requires flow/density.py to refuse it, as well as a layout file that does not exist.
