# ==============================================================================
# eco.mk  respin tree with the ECO patches, and its function checks
# ==============================================================================

RESPIN_TREE  := build/respin/tree
RESPIN_CORES ?= 1

.PHONY: respin-tree respin-function

# The committed base is copied, so that edits in progress in this checkout
# stay out of the respin. Hunks must apply without fuzz.
respin-tree:
	rm -rf $(RESPIN_TREE)
	mkdir -p $(RESPIN_TREE)
	set -o pipefail; git archive HEAD | tar -x -C $(RESPIN_TREE)
	patch -d $(RESPIN_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/change_a.patch
	patch -d $(RESPIN_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/change_b.patch
	cd $(RESPIN_TREE) && $(PYTHON) model/gen_cases.py
	ln -s $(CURDIR)/build $(RESPIN_TREE)/build

# Run from inside the tree, where design.json names the patched RTL. Its
# build link leads back here, so the results land in build/respin/function.
respin-function: respin-tree
	cd $(RESPIN_TREE) && signoff run signoff/oneida_rfi.toml --only lock,design,bench,coverage,mutants -j $(RESPIN_CORES) --out build/respin/function
