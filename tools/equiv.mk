# equivalence of the final netlist with the RTL
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/ below it.
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_WALL_S ?= 3600
equiv_job = $(PYTHON) tools/equiv_job.py --top $(DESIGN_NAME) --clocks $(EQUIV_CLOCKS) --held $(EQUIV_HELD) \
  --libs $(SLOW_LIB_FILES) --wall $(EQUIV_WALL_S) --threads $(NUM_CORES)
equiv_run = (cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV_RUN) --config $(1).yaml) 2>&1 | tee $(LOGS)/9_equiv_$(1).log

.PHONY: equiv
equiv: $(FINAL_DIR)/$(DESIGN_NAME).def $(SYNTH_NETLIST) tools/equiv_job.py tools/remove_ports.py \
  tools/merge_gate_copies.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(LOGS)
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SYNTH_LIB_FILES)) \
	  $(addprefix --blackbox ,$(EQUIV_BOXES)) $(addprefix --remove-port ,$(EQUIV_UNCOMPARED)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(VERILOG_FILES) \
	  2>&1 | tee $(LOGS)/9_equiv_reference.log
	$(PYTHON) tools/remove_ports.py $(FINAL_DIR)/$(DESIGN_NAME).v $(DESIGN_NAME) $(EQUIV_UNCOMPARED) \
	  > $(EQUIV_DIR)/in/net.v
	$(PYTHON) tools/merge_gate_copies.py $(EQUIV_DIR)/in/net.v '$(CLOCK_GATE_CELL)' GCLK \
	  > $(EQUIV_DIR)/in/merged.v
	$(PYTHON) tools/merge_gate_copies.py $(EQUIV_DIR)/in/net.v '$(CLOCK_GATE_CELL)' GCLK --share ENA SE \
	  > $(EQUIV_DIR)/in/shared.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(equiv_job) --golden in/ref.v in/ref.v.boxes --candidate in/merged.v in/ref.v.boxes \
	  --hints in/stages --findings $(EQUIV_DIR)/in/findings.txt --name rtl > $(EQUIV_DIR)/rtl.yaml
	$(call equiv_run,rtl)

# Copies of clock gates leave the checker with no relation between the
# registers, so they are merged for the proof against the RTL. The merged
# netlist is proved register by register against one whose copies take
# their gates' enables, and that one against the real netlist, where
# repair may have rebuilt a copy's enable logic.
	if ! cmp -s $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/merged.v; then \
	  $(equiv_job) --golden in/merged.v --candidate in/shared.v --paired --cloned-gates --name copies \
	    > $(EQUIV_DIR)/copies.yaml && \
	  $(call equiv_run,copies) && \
	  $(equiv_job) --golden in/shared.v --candidate in/net.v --paired --name enables \
	    > $(EQUIV_DIR)/enables.yaml && \
	  $(call equiv_run,enables); \
	fi
