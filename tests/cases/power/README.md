# Power ratio input

bad_windows.py takes the windows.txt of a good activity run and writes two sets of windows that flow/power_ratio.tcl must refuse: same.txt, which gives the idle dump for the workload window too (a ratio of 100%), and thin.txt, whose dump names only the signals of the chip's top level and so annotates almost no pins. `make power-bad` runs both.
