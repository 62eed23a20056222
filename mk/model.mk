# Reference models, outside CI

include $(PROJECT_DIR)/model/Makefile.inc

.PHONY: model
model: model-reference model-drift
