# ==============================================================================
# eco.mk  respin tree with the ECO patches, and its function checks
# ==============================================================================

RESPIN_TREE   := build/respin/tree
RESPIN_DESIGN := build/respin/design.json
RESPIN_CORES  ?= 1

.PHONY: respin-tree respin-function

# The committed base is copied, so that edits in progress in this checkout
# stay out of the respin. Hunks must apply without fuzz.
respin-tree:
	rm -rf $(RESPIN_TREE) $(RESPIN_DESIGN)
	mkdir -p $(RESPIN_TREE)
	set -o pipefail; git archive HEAD | tar -x -C $(RESPIN_TREE)
	patch -d $(RESPIN_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/change_a.patch
	patch -d $(RESPIN_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/change_b.patch
	patch -d $(RESPIN_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/bench_cases.patch
	cd $(RESPIN_TREE) && $(PYTHON) model/gen_cases.py
	ln -s $(CURDIR)/build $(RESPIN_TREE)/build
	$(PYTHON) eco/respin_design.py $(RESPIN_TREE) $(RESPIN_DESIGN)

# The respin's configuration is run from this root, so that its locked
# limits are compared as the base's are. Its design file names the tree's
# RTL and bench, and the bench reads the tree's cases.
respin-function: respin-tree
	signoff run signoff/oneida_rfi_respin.toml --only lock,design,bench,coverage,mutants -j $(RESPIN_CORES) --out build/respin/function
