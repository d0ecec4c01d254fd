# RELEASE 1.2
# Release 1.2's three layouts, rebuilt from its commit in a folder of their own and compared with
# the sums of the release build of record R17.
.PHONY: release-1.2 release-1.2-broken

RELEASE_1_2 = 3b2fc2c
RELEASE_DIR ?= build/release_1_2
RELEASE_SUMS = runs/release_1_2.sha256

# The recorded sums come from builds with THREADS = 4, the value in that commit's tools/tools.mk,
# so the rebuild is pinned to it. SIGNOFF=false makes any call of the sign-off command fail,
# because this target only builds.
RELEASE_MAKE = $(MAKE) -C $(RELEASE_DIR)/src THREADS=4 SIGNOFF=false

# Every line of the sums file must parse (--strict), or a damaged line would be skipped, and
# --warn names it.
release_compare = cd $(1) && sha256sum --check --strict --warn $(abspath $(2)) \
    || { echo "FAIL $(1): a file above differs from $(2), is missing or has an unparsable line"; exit 1; }

release-1.2:
	test -n "$(RELEASE_DIR)"
	git rev-parse --verify --quiet $(RELEASE_1_2)^{commit}
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/src
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_DIR)/src
	mkdir $(RELEASE_DIR)/src/build
	$(RELEASE_MAKE) signoff-builds
	$(RELEASE_MAKE) final-m1
	$(call release_compare,$(RELEASE_DIR)/src,$(RELEASE_SUMS))

# The comparison must pass on two small DEFs and fail on a copy of their sums with one sum
# changed, one with a file that does not exist and one with a line cut short.
RELEASE_CASES = tests/cases/release_sums
RELEASE_BROKEN = build/release_sums
release-1.2-broken:
	$(call release_compare,$(RELEASE_CASES),$(RELEASE_CASES)/release.sha256)
	mkdir -p $(RELEASE_BROKEN)

	awk '!/^#/ && !done { first = substr($$0, 1, 1); $$0 = (first == "0" ? "1" : "0") substr($$0, 2); done = 1 } { print }' \
	    $(RELEASE_CASES)/release.sha256 > $(RELEASE_BROKEN)/wrong_sum.sha256
	@if ($(call release_compare,$(RELEASE_CASES),$(RELEASE_BROKEN)/wrong_sum.sha256)) > $(RELEASE_BROKEN)/wrong_sum.log 2>&1; then \
	    echo "release-1.2-broken: a wrong sum passed"; exit 1; fi
	grep "^base.def: FAILED$$" $(RELEASE_BROKEN)/wrong_sum.log
	grep "^FAIL $(RELEASE_CASES): a file above differs" $(RELEASE_BROKEN)/wrong_sum.log

	sed -e 's/  final_m1.def$$/  final_m2.def/' $(RELEASE_CASES)/release.sha256 > $(RELEASE_BROKEN)/missing_file.sha256
	@if ($(call release_compare,$(RELEASE_CASES),$(RELEASE_BROKEN)/missing_file.sha256)) > $(RELEASE_BROKEN)/missing_file.log 2>&1; then \
	    echo "release-1.2-broken: a missing file passed"; exit 1; fi
	grep "^final_m2.def: FAILED open or read$$" $(RELEASE_BROKEN)/missing_file.log

	sed -e 's/^\([0-9a-f]*\)[0-9a-f]  final_m1.def$$/\1  final_m1.def/' $(RELEASE_CASES)/release.sha256 > $(RELEASE_BROKEN)/short_line.sha256
	@if ($(call release_compare,$(RELEASE_CASES),$(RELEASE_BROKEN)/short_line.sha256)) > $(RELEASE_BROKEN)/short_line.log 2>&1; then \
	    echo "release-1.2-broken: an unparsable line passed"; exit 1; fi
	grep "short_line.sha256: 3: improperly formatted SHA256 checksum line$$" $(RELEASE_BROKEN)/short_line.log
