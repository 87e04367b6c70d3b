# White-box bench runs

WHITE_BOX_OUT ?= $(VERIFY_OUT)/bench_white_box
WHITE_BOX_FAULT_OUT ?= $(VERIFY_OUT)/bench_white_box_fault
WHITE_BOX_JOBS ?= 4
# The commit that repaired the read pause in cir_control.sv
WHITE_BOX_REPAIR := 75da5ff

.PHONY: bench-white-box bench-white-box-fault

# Build the bench with its assertion on the core's read pause and run every bench run
bench-white-box:
	python3 scripts/bench_white_box.py -j $(WHITE_BOX_JOBS) --out $(WHITE_BOX_OUT)

# Run the same on a copy with the control before the repair: the assertion must stop a run
bench-white-box-fault:
	@mkdir -p $(VERIFY_OUT)
	if python3 scripts/bench_white_box.py -j $(WHITE_BOX_JOBS) --fault $(WHITE_BOX_REPAIR)^ --out $(WHITE_BOX_FAULT_OUT) \
	     2>&1 | tee $(VERIFY_OUT)/bench_white_box_fault.log; then \
	  echo "FAIL: bench_white_box.py passed the control before the read pause repair"; exit 1; \
	fi
	if ! grep -q '^bench_white_box: FAIL .*BENCH FAIL [a-z_]*: white box: ' $(VERIFY_OUT)/bench_white_box_fault.log; then \
	  echo "FAIL: bench_white_box.py failed on the control before the read pause repair, but not on the white-box assertion"; exit 1; \
	fi
	echo "PASS: bench_white_box.py rejected the control before the read pause repair"
