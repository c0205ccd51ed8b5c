# equivalence of the final netlist with the RTL
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/ below it.
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_WALL_S ?= 3600

.PHONY: equiv
equiv: $(FINAL_DIR)/$(DESIGN_NAME).def $(SYNTH_NETLIST) tools/equiv_job.py tools/remove_ports.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(LOGS)
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SYNTH_LIB_FILES)) \
	  $(addprefix --blackbox ,$(EQUIV_BOXES)) $(addprefix --remove-port ,$(EQUIV_UNCOMPARED)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(VERILOG_FILES) \
	  2>&1 | tee $(LOGS)/9_equiv_ref.log
	$(PYTHON) tools/remove_ports.py $(FINAL_DIR)/$(DESIGN_NAME).v $(DESIGN_NAME) $(EQUIV_UNCOMPARED) \
	  > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(PYTHON) tools/equiv_job.py --top $(DESIGN_NAME) --clocks $(EQUIV_CLOCKS) --held $(EQUIV_HELD) \
	  --libs $(SLOW_LIB_FILES) --hints in/stages --wall $(EQUIV_WALL_S) --threads $(NUM_CORES) \
	  > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV_RUN) --config job.yaml 2>&1 | tee $(LOGS)/9_equiv.log
