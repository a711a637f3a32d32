# ============================================================================
# source.mk : patched copy of the locked RTL and testbench
# ============================================================================

# The RTL and the testbench of release 1.1 are locked. Every later change to
# them is a patch under eco/, applied in order to a copy that design.json
# names: the adaptation freeze of release 1.2, then the latency mends of
# releases 1.3 and 1.4 with the bench's wait exception, then the write-back
# queue mend of release 1.5 with the bench's TAPS parameter, then the host
# write's wait for the write-back queue of release 1.7.
SOURCE_DIR     := build/src
SOURCE_PATCHES  = eco/freeze/rtl.patch eco/freeze/tb.patch eco/latency/rtl.patch eco/latency/tb.patch \
                  eco/wait/rtl.patch eco/wait/tb.patch eco/queue/rtl.patch eco/queue/tb.patch \
                  eco/host_queue/rtl.patch
SOURCE_LOCKED   = $(patsubst $(SOURCE_DIR)/%,%,$(MARAPI_RTL)) tb/marapi_ec_tb.sv
SOURCE_FILES    = $(MARAPI_RTL) $(SOURCE_DIR)/tb/marapi_ec_tb.sv
SOURCE_MARK     = $(SOURCE_DIR)/patches.txt

.PHONY: source

$(STAMPS)/source.sum: $(SOURCE_LOCKED) $(SOURCE_PATCHES) FORCE
	$(call stamp,,$(SOURCE_PATCHES))

source: $(SOURCE_MARK)
$(SOURCE_MARK): $(STAMPS)/source.sum
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp --parents $(SOURCE_LOCKED) $(SOURCE_DIR)/
	for patch in $(SOURCE_PATCHES); do patch -s -p1 -d $(SOURCE_DIR) < $$patch || exit 1; done
	sha256sum $(SOURCE_PATCHES) > $@

$(SOURCE_FILES): $(SOURCE_MARK)
	@test -f $@
