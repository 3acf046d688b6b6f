# lowest density windows of the final GDS, and the window check on its spoiled copies
.PHONY: density-windows
density-windows: gds
	scripts/density_windows.py $(FLOW_DIR)/final.gds 8 > $(FLOW_DIR)/density_windows.rpt || \
		(cat $(FLOW_DIR)/density_windows.rpt; exit 1)
	cat $(FLOW_DIR)/density_windows.rpt
	tests/cases/bad_density.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/cases
	for case in density_no_fill density_no_gatpoly density_dense_window; do \
		if scripts/density_windows.py $(FLOW_DIR)/cases/$$case.gds > /dev/null; then \
			echo "FAIL: the density window check passed $$case"; exit 1; \
		fi; \
	done
	rm -f $(FLOW_DIR)/cases/density_*.gds
	@echo "PASS: the density window check rejected every spoiled copy"
