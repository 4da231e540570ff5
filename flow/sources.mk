# ============================================================================
# sources.mk
# RTL file list of squall_cfg
# ============================================================================

# A relative entry is taken from the project root, or else from the folder of
# the list itself.
RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f

rtl_entries = $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_FILE_LIST))
rtl_path    = $(if $(filter /%,$(1)),$(1),$(if $(wildcard $(PROJECT_ROOT)/$(1)),$(PROJECT_ROOT)/$(1),$(dir $(RTL_FILE_LIST))$(1)))

RTL_FILES = $(foreach entry,$(rtl_entries),$(abspath $(call rtl_path,$(entry))))
