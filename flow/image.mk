# ============================================================================
# image.mk : layout picture of the final database
# ============================================================================

IMAGE_DIR ?= $(FLOW_DIR)/../picture

# The final database by default. Another run's database can be named on the
# command line, and then the flow's results are neither needed nor rebuilt.
IMAGE_DATABASE ?= $(FINAL)/6_final.odb

# Instances whose names match IMAGE_MARK (a regular expression) are ringed.
IMAGE_MARK       ?=
IMAGE_MARK_LABEL ?=

IMAGE_OUT := $(abspath $(IMAGE_DIR))

.PHONY: layout-image

layout-image: $(IMAGE_OUT)/final_layout.png

# OpenROAD reads its commands as a file from /dev/stdin, because on plain
# standard input a failed read_db still exits with status 0.
$(IMAGE_OUT)/final_layout.png: $(IMAGE_DATABASE) scripts/layout_image.py
	@mkdir -p $(@D)
	echo 'read_db $(abspath $(IMAGE_DATABASE)); write_def $(@D)/final_layout.def' \
	    | openroad -exit -no_init -threads 1 /dev/stdin > $(@D)/final_layout.log 2>&1 \
	    || { tail -5 $(@D)/final_layout.log; exit 1; }
	DEF=$(@D)/final_layout.def IMAGE=$@ MARK='$(IMAGE_MARK)' MARK_LABEL='$(IMAGE_MARK_LABEL)' \
	    klayout -zz -r scripts/layout_image.py >> $(@D)/final_layout.log 2>&1 \
	    || { tail -5 $(@D)/final_layout.log; exit 1; }
	@tail -1 $(@D)/final_layout.log
