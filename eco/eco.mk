# The error interrupt of release 1.2 is a change to rtl/ and tb/ that stays in
# eco/rtl.patch and eco/tb.patch, since rtl/ and tb/ stay as released. make applies the
# patches to a copy, and the top is synthesized and laid out from that copy. The slice's
# sources are not touched by the patches, and the slice builds from rtl/ as released.
eco_dir := $(BUILD_DIR)/eco
eco_source := $(eco_dir)/source
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL := $(patsubst rtl/%,$(eco_source)/rtl/%,$(RELEASED_TOP_RTL))
ECO_BENCH := $(patsubst tb/%,$(eco_source)/tb/%,$(RELEASED_BENCH_FILES))

.PHONY: eco-source

# the patched copy and its design file
eco-source: $(eco_source)/design.json

$(eco_source)/design.json: $(call stamp,$(ECO_PATCHES) eco/design.py design.json $(RELEASED_TOP_RTL) $(RELEASED_BENCH_FILES) $(wildcard tb/*.svh))
	rm -rf $(eco_source) && mkdir -p $(eco_source)
	cp -r rtl tb $(eco_source)/
	patch -s -d $(eco_source) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -s -d $(eco_source) -p1 --no-backup-if-mismatch < eco/tb.patch
	$(PYTHON) eco/design.py design.json $(eco_source) > $@.new && mv $@.new $@

# every file of the patched copy comes with its design file
$(ECO_RTL) $(ECO_BENCH): $(eco_source)/design.json
