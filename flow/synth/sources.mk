# The RTL of a level is the file list of its design description, else that of the quad
design_sources = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(firstword $(wildcard $(PROJECT_ROOT)/designs/$(1).json) $(PROJECT_ROOT)/designs/quad.json)))
