# PIN ORDER
# The committed pin order is written from the routed top, and check-pins
# fails when it no longer matches the layout.
PIN_ORDER := doc/$(TOP).pins
PINS_DEF ?= $(BUILD)/$(TOP)/9_final.def
write_pins = python3 flow/pins.py $(PINS_DEF) --design $(TOP) -o $(1) > $(BUILD)/$(TOP)/pins.log \
  || { cat $(BUILD)/$(TOP)/pins.log; exit 1; }

.PHONY: pins check-pins check-pins-cases
pins: $(BUILD)/$(TOP)/9_final.odb flow/pins.py
	$(call write_pins,$(PIN_ORDER))
	cat $(BUILD)/$(TOP)/pins.log

check-pins: $(BUILD)/$(TOP)/9_final.odb flow/pins.py
	$(call write_pins,$(BUILD)/$(TOP)/pins.txt)
	cmp -s $(PIN_ORDER) $(BUILD)/$(TOP)/pins.txt \
	  || { diff $(PIN_ORDER) $(BUILD)/$(TOP)/pins.txt | head -6; echo "$(PIN_ORDER) does not match the routed top: make pins"; exit 1; }
	echo "$(PIN_ORDER) matches the routed top"

# A copy of the routed top with its first pin moved along its edge must fail.
PIN_CASE_DIR := $(BUILD)/$(TOP)/pin_cases

check-pins-cases: $(BUILD)/$(TOP)/9_final.odb flow/pins.py
	mkdir -p $(PIN_CASE_DIR)
	awk '/^PINS /{pins = 1} pins && !moved && $$2 ~ /^(PLACED|FIXED)$$/ {$$4 += 540; moved = 1} {print}' \
	  $(BUILD)/$(TOP)/9_final.def > $(PIN_CASE_DIR)/moved_pin.def
	! cmp -s $(BUILD)/$(TOP)/9_final.def $(PIN_CASE_DIR)/moved_pin.def
	if $(MAKE) --no-print-directory check-pins PINS_DEF=$(PIN_CASE_DIR)/moved_pin.def > $(PIN_CASE_DIR)/moved_pin.log 2>&1; then \
	  echo "a moved pin passes the pin order check"; exit 1; fi
	grep -E '^[<>]|does not match' $(PIN_CASE_DIR)/moved_pin.log
	echo "pin order cases: the moved pin fails"
