# release 1.4: the power patch, applied after release 1.1's patch and release 1.5's bank choice to a copy of
# the patched tree
LP_TREE = $(BUILD_DIR)/lp/tree
LP_PATCH = eco/ccu_lp.patch
LP_CHECK_DIR = $(BUILD_DIR)/lp-check

lp_rtl = $$( { ls $(LP_TREE)/rtl/ccu_pkg.sv; ls $(LP_TREE)/rtl/*.sv | grep -v '/ccu_pkg.sv$$' | sort; } | tr '\n' ' ')
lp_models = $$(ls $(LP_TREE)/tb/models/*.v | sort | tr '\n' ' ')

.PHONY: lp-tree

# As for release 1.1's copy, the tree is rebuilt only when the content of its inputs differs from what it
# was built from. The cases are those of the bank choice's tree, since the power patch leaves the model alone.
lp-tree: bank-tree
	@mkdir -p $(LP_CHECK_DIR)
	@sum=$$({ cat $(BANK_TREE)/inputs.sum; sha256sum $(LP_PATCH) eco/lp.mk; } | sha256sum | cut -c1-64); \
	if [ -f $(LP_TREE)/inputs.sum ] && [ "$$(cat $(LP_TREE)/inputs.sum)" = "$$sum" ]; then \
	  echo "lp: $(LP_TREE) is up to date"; \
	else \
	  rm -rf $(LP_TREE) && mkdir -p $(LP_TREE) && cp -r $(BANK_TREE)/. $(LP_TREE)/ && rm -f $(LP_TREE)/inputs.sum || exit 1; \
	  patch -p1 -d $(LP_TREE) --no-backup-if-mismatch --forward <$(LP_PATCH) >$(LP_CHECK_DIR)/patch.log 2>&1 || \
	    { cat $(LP_CHECK_DIR)/patch.log; exit 1; }; \
	  echo $$sum >$(LP_TREE)/inputs.sum; \
	  echo "lp: $(LP_TREE) built"; \
	fi
