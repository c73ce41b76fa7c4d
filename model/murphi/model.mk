MURPHI_SOURCE  := model/murphi
MURPHI_BUILD   := build/murphi
MURPHI_THREADS := 4
MURPHI_LIMIT   := 300

# MODEL VARIANT BUILD
# $(1) model, $(2) MUTANT value
define murphi_build
mkdir -p $(MURPHI_BUILD)
sed 's/^  MUTANT     : 0;/  MUTANT     : $(2);/' $(MURPHI_SOURCE)/$(1).m > $(MURPHI_BUILD)/$(1)_$(2).m
grep -q '^  MUTANT     : $(2);' $(MURPHI_BUILD)/$(1)_$(2).m
rumur --threads $(MURPHI_THREADS) --output $(MURPHI_BUILD)/$(1)_$(2).c $(MURPHI_BUILD)/$(1)_$(2).m
gcc -O2 -mcx16 -std=c11 -pthread -o $(MURPHI_BUILD)/$(1)_$(2) $(MURPHI_BUILD)/$(1)_$(2).c
endef

# DESIGN RUN, must find no error
define murphi_pass
$(call murphi_build,$(1),0)
timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(1)_0 > $(MURPHI_BUILD)/$(1)_0.log 2>&1
grep -q 'No error found' $(MURPHI_BUILD)/$(1)_0.log
grep 'states, .* rules fired' $(MURPHI_BUILD)/$(1)_0.log
endef

# BROKEN RULE RUN, must stop on the named assertion
# $(3) assertion message
define murphi_fail
$(call murphi_build,$(1),$(2))
timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(1)_$(2) > $(MURPHI_BUILD)/$(1)_$(2).log 2>&1; test $$? -eq 1
grep 'Assertion failed: .*$(3)' $(MURPHI_BUILD)/$(1)_$(2).log
endef

.PHONY: model
model:
	$(call murphi_pass,link_messages)
	$(call murphi_fail,link_messages,1,elastic-buffer entry read before written)
	$(call murphi_fail,link_messages,2,FIFO entry overwritten unread)
	$(call murphi_pass,deskew_pipeline)
	$(call murphi_fail,deskew_pipeline,1,deskew entry read before written)
	$(call murphi_fail,deskew_pipeline,2,FIFO entry overwritten unread)
	$(call murphi_fail,deskew_pipeline,3,no lead error while the skew is within the specification)
	$(call murphi_fail,deskew_pipeline,4,every data block continues the scrambler stream)
	$(call murphi_fail,deskew_pipeline,5,deskew entry overwritten unread)
