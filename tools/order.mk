# SYNTHESIS OF THE SWEEP ORDER FIX
# The grade's settings (GRADE=1ghz or none) on the fixed copy that
# tb/order.mk writes. This netlist is the reference of the ECO's
# equivalence, and its changed register's cone is the function that the
# ECO builds.
ORDER_SYNTH_DIR := $(ORDER_DIR)/synth
ORDER_SYNTH_NETLIST := $(ORDER_SYNTH_DIR)/solano_tme.v

.PHONY: order-synth

order-synth: $(ORDER_SYNTH_NETLIST)

$(ORDER_SYNTH_NETLIST): $(ORDER_SRC)/applied $(ORDER_DESIGN) tools/synth.tcl $(SYNTH_SDC)
	rm -rf $(ORDER_SYNTH_DIR) && mkdir -p $(ORDER_SYNTH_DIR)
	printf '%s\n' $(ORDER_RTL_FILES) > $(ORDER_SYNTH_DIR)/files.txt
	set -o pipefail; $(SYNTH) --run-record $(ORDER_SYNTH_DIR)/run.json tools/synth.tcl \
		$(ORDER_SYNTH_DIR) $(THREADS) $(ORDER_SYNTH_DIR)/files.txt $(SYNTH_SDC) 2>&1 | tee $(ORDER_SYNTH_DIR)/synth.log
