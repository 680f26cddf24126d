# Release 1.2 rebuilt from its own commit, the base of the metal-only change

BASE_COMMIT := 4aa4e7764ce98bc77a1a9d98c5f446bdc530585c
BASE_DEF_HASH := e16e285c
BASE_ROOT := $(BUILD)/base
BASE_DIR := $(BASE_ROOT)/build/pnr
BASE_DEF := $(BASE_DIR)/final.def
BASE_GDS := $(BASE_DIR)/final.gds
BASE_RECORD := $(BASE_ROOT)/base.txt

.PHONY: base compare-gds test-compare-gds

base: $(BASE_RECORD)

# The release tree builds with its own settings. Every variable that its makefiles let the
# environment set is cleared, so that this make's exports and command line (BUILD, SDC, thread
# counts) reach it only through the BUILD given here. The sub-make runs without -j.
# The build folder is kept between attempts: the archive's files carry the commit's time, so a
# second attempt only redoes what is missing.
$(BASE_RECORD):
	rm -rf $(BASE_ROOT)/src
	mkdir -p $(BASE_ROOT)/src $(BASE_ROOT)/build
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_ROOT)/src
	cd $(BASE_ROOT)/src && \
		settable=$$(sed -n 's/^\([A-Z_][A-Z0-9_]*\) *?=.*/\1/p' Makefile tools/*.mk flow/*.mk | sort -u); \
		env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u MAKEOVERRIDES -u GNUMAKEFLAGS \
			$$(for name in $$settable; do printf -- '-u %s ' $$name; done) \
			make gds BUILD=$(abspath $(BASE_ROOT)/build) > $(abspath $(BASE_ROOT))/build.log 2>&1 \
		|| { tail -20 $(abspath $(BASE_ROOT))/build.log; exit 1; }
	def_hash=$$(sha256sum $(BASE_DEF) | cut -d' ' -f1); \
	gds_hash=$$(sha256sum $(BASE_GDS) | cut -d' ' -f1); \
	case $$def_hash in \
		$(BASE_DEF_HASH)*) ;; \
		*) echo "base: final.def $$def_hash is not release 1.2's ($(BASE_DEF_HASH)...)"; exit 1;; \
	esac; \
	printf 'commit %s\nfinal.def %s\nfinal.gds %s\n' $(BASE_COMMIT) $$def_hash $$gds_hash > $@
	cat $@

# The metal-only change's GDS against the base, layer by layer: only Metal1 to Metal4 and Via1 to
# Via3 may differ. The test makes bad copies of the new GDS (an Activ fill square moved, a Metal5
# square added, the top cell renamed, the file cut off) and sees each fail, and a copy with a
# Metal2 square added pass; the new GDS's own verdict is printed.
GDS_NEW ?= $(BUILD)/eco/final.gds
GDS_BASE ?= $(BASE_GDS)

# The check of record flattens every layer (about 9 minutes); the test's copies are compared with
# the cell-by-cell shortcut, which flattens only the layers whose cells differ.
COMPARE_GDS_ARGS ?= --flat

compare-gds:
	$(PYTHON) scripts/compare_gds.py $(COMPARE_GDS_ARGS) $(GDS_NEW) $(GDS_BASE)

test-compare-gds:
	PYTHON=$(PYTHON) tests/gds_compare/run.sh $(GDS_NEW) $(GDS_BASE) $(BUILD)/gds_compare
