# Release 2.2 may change V1 and above alone. The check compares the merged
# shapes of every layer with the 2.1 start and fails on any change at or below
# M1, and holds the start's base layers to the digests of the released 2.1 GDS.
# It builds neither file, so a missing layout fails.
MASK_OLD ?= $(METAL_START)/final.gds
MASK_NEW ?= $(METAL_LAYOUT)/final.gds
MASK_LIST ?= $(METAL_LAYOUT)/masks.txt
MASK_RECORDED ?= $(METAL_ECO)/base_layers_2_1.txt

.PHONY: mask-check

mask-check:
	@mkdir -p $(dir $(MASK_LIST))
	klayout -zz -r scripts/mask_check.py -rd old_gds=$(MASK_OLD) -rd new_gds=$(MASK_NEW) \
		-rd out_file=$(MASK_LIST) -rd top=$(TOP) -rd kit_dir=$(PLATFORM)/KLayout -rd recorded=$(MASK_RECORDED)
