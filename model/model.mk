# PROTOCOL MODELS
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := act_messages act_pipeline

# The verifiers run on several threads, so a fault may stop at any
# property of its group: the patterns below accept the whole group.
OUTCOME := access (answered as error but performed|answered OK but not performed|performed twice|performed after its answer)
SETTLE := liveness property "handshake settles" violated
FAULTS_act_messages := 1 2 3 4 5 6
EXPECT_act_messages_1 := $(OUTCOME)
EXPECT_act_messages_2 := $(SETTLE)
EXPECT_act_messages_3 := invariant "(pending table holds the writes|active table in force)" failed
EXPECT_act_messages_4 := pending table changed between ACT and flip
EXPECT_act_messages_5 := $(SETTLE)
EXPECT_act_messages_6 := acknowledge with no request|$(OUTCOME)
FAULTS_act_pipeline := 1 2 3 4 5 6
EXPECT_act_pipeline_1 := slot byte steered by the wrong table
EXPECT_act_pipeline_2 := slot byte steered by the wrong table
EXPECT_act_pipeline_3 := pending table changed between ACT and flip
EXPECT_act_pipeline_4 := write meets the flip
EXPECT_act_pipeline_5 := write performed twice
EXPECT_act_pipeline_6 := slot byte steered by the wrong table

.PHONY: model model-faults

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .passed,$(MODELS))) $(MODEL_BUILD)/write_ports.passed

model-faults: $(addprefix $(MODEL_BUILD)/,$(addsuffix .faults,$(MODELS))) $(MODEL_BUILD)/write_ports.faults

# model_build: source, verifier
define model_build
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(2).c $(1)
	cc -std=c11 -O2 -mcx16 -o $(2) $(2).c -lpthread
endef

$(MODEL_BUILD)/%.passed: model/%.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	rm -f $@
	$(call model_build,$<,$(MODEL_BUILD)/$*)
	/usr/bin/time -f '%e s' -o $(MODEL_BUILD)/$*.time timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log \
		|| { grep -B2 -A4 -E 'failed|violated|deadlock' $(MODEL_BUILD)/$*.log | head -20; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@echo "$*: $$(grep -oE '[0-9]+ states, [0-9]+ rules' $(MODEL_BUILD)/$*.log), $$(cat $(MODEL_BUILD)/$*.time)"
	touch $@

# fault_run: model, fault number
define fault_run
	sed 's/^  FAULT: 0;/  FAULT: $(2);/' model/$(1).m > $(MODEL_BUILD)/faults/$(1)_$(2).m
	grep -q '^  FAULT: $(2);' $(MODEL_BUILD)/faults/$(1)_$(2).m
	$(call model_build,$(MODEL_BUILD)/faults/$(1)_$(2).m,$(MODEL_BUILD)/faults/$(1)_$(2))
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/faults/$(1)_$(2) > $(MODEL_BUILD)/faults/$(1)_$(2).log
	grep -qE '$(EXPECT_$(1)_$(2))' $(MODEL_BUILD)/faults/$(1)_$(2).log
	@echo "$(1) fault $(2): $$(grep -m1 -oE '$(EXPECT_$(1)_$(2))' $(MODEL_BUILD)/faults/$(1)_$(2).log)"\
		"($$(grep -oE '[0-9]+ states, [0-9]+ rules' $(MODEL_BUILD)/faults/$(1)_$(2).log))"

endef

# A fault passes only when its verifier stops with a message of the expected group.
$(MODEL_BUILD)/act_messages.faults $(MODEL_BUILD)/act_pipeline.faults: $(MODEL_BUILD)/%.faults: model/%.m model/model.mk
	@mkdir -p $(MODEL_BUILD)/faults
	rm -f $@
	$(foreach fault,$(FAULTS_$*),$(call fault_run,$*,$(fault)))
	touch $@

# WRITE PORT MODEL
# Every fault must break what the rule keeps on legal traffic
WRITE_PORTS := $(MODEL_BUILD)/write_ports
FAULTS_write_ports := 1 2 3 4 5 6
EXPECT_write_ports_1 := ^1 to 24 against 1 to 24, blanking 5: over 8 where the rule holds
EXPECT_write_ports_2 := ^one length, blanking 5 to 12: over 8 where the rule holds
EXPECT_write_ports_3 := ^one length, blanking 5 to 12: second half written before its word had an address
EXPECT_write_ports_4 := ^one length, blanking 5 to 12: over 8 where the rule holds
EXPECT_write_ports_5 := ^one length, blanking 5 to 12: over 8 where the rule holds
EXPECT_write_ports_6 := ^one length, blanking 5 to 12: over 8 where the rule holds

$(WRITE_PORTS): model/write_ports.cc model/model.mk
	@mkdir -p $(MODEL_BUILD)
	c++ -std=c++17 -O2 -pthread -o $@ $<

$(MODEL_BUILD)/write_ports.passed: $(WRITE_PORTS)
	rm -f $@
	/usr/bin/time -f '%e s' -o $(MODEL_BUILD)/write_ports.time timeout $(MODEL_TIMEOUT) $(WRITE_PORTS) > $(MODEL_BUILD)/write_ports.log \
		|| { sed -n '3,11p;/^shortest/,$$p' $(MODEL_BUILD)/write_ports.log; exit 1; }
	grep -q '^PASS' $(MODEL_BUILD)/write_ports.log
	@echo "write_ports: $$(tail -1 $(MODEL_BUILD)/write_ports.log), $$(cat $(MODEL_BUILD)/write_ports.time)"
	touch $@

# write_ports_fault: fault number
define write_ports_fault
	! timeout $(MODEL_TIMEOUT) $(WRITE_PORTS) --fault $(1) > $(MODEL_BUILD)/faults/write_ports_$(1).log
	grep -qE '$(EXPECT_write_ports_$(1))' $(MODEL_BUILD)/faults/write_ports_$(1).log
	@echo "write_ports fault $(1): $$(grep -m1 -E '$(EXPECT_write_ports_$(1))' $(MODEL_BUILD)/faults/write_ports_$(1).log)"

endef

$(MODEL_BUILD)/write_ports.faults: $(WRITE_PORTS)
	@mkdir -p $(MODEL_BUILD)/faults
	rm -f $@
	$(foreach fault,$(FAULTS_write_ports),$(call write_ports_fault,$(fault)))
	touch $@
