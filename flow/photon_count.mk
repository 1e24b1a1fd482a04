# Release 1.2, the PHOTONS register, as an ECO on release 1.1's routed database. The RTL,
# model and bench change is one patch, applied to a copy under the ECO's build folder;
# release 1.1's own files and stages stay as they are.
ECO_SRC := $(ECO_B)/src
ECO_PATCH := eco/photon_count.patch
ECO_CONFIG := signoff/$(DESIGN)_photon_count.toml
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_B) DESIGN_JSON=$(ECO_SRC)/design.json

.PHONY: photon-count-src eco-photon-count photon-count-signoff photon-count-record photon-count-ci

$(ECO_B):
	mkdir -p $$(readlink -m $@)

# The patched copy keeps the repository's layout, and its design.json names the copy's files
photon-count-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCH) design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv) flow/patched_design.py | $(ECO_B)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	python3 flow/patched_design.py design.json $(ECO_SRC) > $@

# From release 1.1's routed database to the ECO layout and its GDS
eco-photon-count: $(B)/eco.odb photon-count-src
	+$(ECO_MAKE) gds

# The bench of the patched copy and the saturation test, for CI
photon-count-ci: photon-count-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(DESIGN)_photon_count_ci
	+$(ECO_MAKE) photons-saturation photons-saturation-selftest
