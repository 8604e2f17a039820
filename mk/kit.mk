KIT_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export KIT_MACROS

$(BUILD)/stamps/kit.sum: flow/lib/kit.tcl mk/kit.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(KIT)/kit.tcl: $(BUILD)/stamps/kit.sum
	rm -rf $(KIT) && mkdir -p $(KIT)/lef $(KIT)/lib
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(KIT)/lef/
	cp $(PDK_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	   $(PDK_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	   $(PDK_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/lib/
	for macro in $(KIT_MACROS); do \
	  if test -e $(PLATFORM_DIR)/lef/$$macro.lef; then cp $(PLATFORM_DIR)/lef/$$macro.lef $(KIT)/lef/; \
	  else cp $(PDK_LIB)/sg13g2_sram/lef/$$macro.lef $(KIT)/lef/; fi && \
	  cp $(PDK_LIB)/sg13g2_sram/lib/$${macro}_slow_1p08V_125C.lib \
	     $(PDK_LIB)/sg13g2_sram/lib/$${macro}_typ_1p20V_25C.lib \
	     $(PDK_LIB)/sg13g2_sram/lib/$${macro}_fast_1p32V_m55C.lib $(KIT)/lib/ ; \
	done
	cp $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(KIT)/
	$(call layout,flow/lib/kit.tcl,$(KIT)/kit.log)
