# Unit test of the lane datapath
.PHONY: all
all:
	python3 run_datapath.py
