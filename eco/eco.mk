# Metal revision 1: the RTL and bench changes are patches applied to copies in the build folder,
# so that rtl/ and the bench keep building release 1.2

ECO_REVISION := eco1
ECO_SOURCES := build/$(ECO_REVISION)/src
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_BENCH := $(ECO_SOURCES)/tb/maracas_tb.sv

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(RTL_FILES) tb/maracas_tb.sv eco/rtl.patch eco/tb.patch
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < eco/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < eco/tb.patch
	touch $@
