# metal-only revision 1 on release 1.1's routed database, included by the Makefile

ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(wildcard eco/*.patch)
ECO1_SOURCES_KEY := $(call keyed,$(call key,$(RTL) $(wildcard tb/*.sv) $(ECO1_PATCHES) eco.mk))

.PHONY: eco1-sources

# the frozen sources copied and patched, so that rtl/ and tb/ keep building release 1.1
eco1-sources: $(STAMPS)/eco1_sources-$(ECO1_SOURCES_KEY)

$(STAMPS)/eco1_sources-$(ECO1_SOURCES_KEY):
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC) $(STAMPS)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
