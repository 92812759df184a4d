# murphi models, run outside CI from the repository root:
#   make -f murphi/model.mk model
# a configuration overrides constants of its model, given as NAME=VALUE

MURPHI_DIR ?= murphi
MURPHI_BUILD ?= build/murphi
RUMUR ?= rumur
RUMUR_FLAGS ?= --deadlock-detection off
MURPHI_CC ?= gcc
MURPHI_CFLAGS ?= -std=c11 -O2 -mcx16
MURPHI_TIMEOUT ?= 300

TRANSPORT_MODEL := $(MURPHI_DIR)/transport.m
TAG_PIPELINE_MODEL := $(MURPHI_DIR)/tag_pipeline.m
TAG_PIPELINE_RULES := $(MURPHI_DIR)/tag_pipeline.mk

TRANSPORT_CONFIGS := base nic-restart farm-restart restarts reserve
transport_base := RESEND_LIMIT=1
transport_nic-restart := PACKETS=2 NIC_RESTARTS=1
transport_farm-restart := PACKETS=2 FARM_RESTARTS=1
transport_restarts := PACKETS=2 NIC_RESTARTS=1 FARM_RESTARTS=1 DOWNS=0 RESEND_LIMIT=1
transport_reserve := WINDOW=3 SLOTS=3 DOWNS=0

# planted bugs: configuration, edit of the model, message the check must report
TRANSPORT_PLANTS := ack-stale ack-old-session syn-at-seq syn-rollback reserve \
  credit-old-session session-reuse restart-credit inc-collide hello-storm restart-quiet \
  tag-twice slot-twice entry-seq payload rollback
plant_ack-stale := base
plant_ack-stale_edit := /^  undefine tag\[t\]\./d; /^  undefine slot_data\[s\];/d; s/if e.state = TAG_FREE then/if false then/
plant_ack-stale_expect := owned exactly once|free list overflow|never delivered|another packet
plant_ack-old-session := nic-restart
plant_ack-old-session_edit := s/elsif e.seq != m.seq | e.inc != m.peer then/elsif e.seq != m.seq then/
plant_ack-old-session_expect := never delivered|another packet
plant_syn-at-seq := base
plant_syn-at-seq_edit := s/^        adopt(w, m.inc);/        adopt(w, m.inc); w.base := m.seq;/
plant_syn-at-seq_expect := never delivered
plant_syn-rollback := nic-restart
plant_syn-rollback_edit := s/if m.syn & (w.inc = 0 | later(m.inc, w.inc)) then/if m.syn then/; /window rolled back/d
plant_syn-rollback_expect := delivered twice|never delivered|another packet|receive window|does not drain
plant_reserve := reserve
plant_reserve_edit := s/free_count > RESERVE & room(FARM)/free_count > 0 \& room(FARM)/
plant_reserve_expect := no free tag
plant_credit-old-session := base
plant_credit-old-session_edit := s/elsif m.peer = side\[NIC\].tx & m.limit > credit then/elsif m.limit > credit then/
plant_credit-old-session_expect := credit stays inside the receive window
plant_session-reuse := farm-restart
plant_session-reuse_edit := s/if side\[n\].used | later(floor, side\[n\].tx) then/if false then/
plant_session-reuse_expect := delivered twice|never delivered|another packet|receive window|does not drain
plant_restart-credit := nic-restart
plant_restart-credit_edit := /^procedure restart_tx/,/^end;/s/credit := WINDOW;/credit := 0;/
plant_restart-credit_expect := does not drain
plant_inc-collide := restarts
plant_inc-collide_edit := /if side\[n\].tx > side\[n\].register then/,+2d
plant_inc-collide_expect := receive window|never delivered|delivered twice|does not drain
plant_hello-storm := base
plant_hello-storm_edit := s/    send_hello(n, false);/    send_hello(n, true);/
plant_hello-storm_expect := does not drain
plant_restart-quiet := nic-restart
plant_restart-quiet_edit := /^  clear_channel(NIC);/d; /^  clear_channel(FARM);/d
plant_restart-quiet_expect := resynchronising|never delivered|delivered twice|another packet

# plants that make each remaining check fail on its own
plant_tag-twice := base
plant_tag-twice_edit := s/^  pop_tag(t);/  pop_tag(t); push_tag(t);/
plant_tag-twice_expect := every tag owned exactly once
plant_slot-twice := base
plant_slot-twice_edit := s/^    free_entry(t);$$//
plant_slot-twice_expect := every slot owned exactly once
plant_entry-seq := base
plant_entry-seq_edit := s/tag\[t\].seq := next_seq;/tag[t].seq := 0;/
plant_entry-seq_expect := outstanding tag holds its packet
plant_payload := base
plant_payload_edit := s/m.payload := slot_data\[tag\[t\].slot\];/m.payload := 0;/
plant_payload_expect := with another packet
plant_rollback := nic-restart
plant_rollback_edit := s/if m.syn & (w.inc = 0 | later(m.inc, w.inc)) then/if m.syn then/
plant_rollback_expect := window rolled back

.PHONY: model model-files model-transport model-tag-pipeline model-planted model-transport-planted

model: model-files model-transport model-tag-pipeline

# the tag pipeline's own fragment is run as a separate make, so that a top-level
# makefile may include both fragments
model-planted: model-files model-transport-planted
	$(MAKE) -f $(TAG_PIPELINE_RULES) tag-pipeline-planted

model-files:
	@for file in $(TRANSPORT_MODEL) $(TAG_PIPELINE_MODEL) $(TAG_PIPELINE_RULES); do \
	  test -f $$file || { echo "$$file is missing" >&2; exit 1; }; \
	done

# $(1) run name, $(2) model, $(3) constants, $(4) name of the variable holding
# a planted edit (sed), empty for the model as written
define murphi_prepare
	@test -f $(2) || { echo "$(2) is missing" >&2; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@cp $(2) $(MURPHI_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: .*;" $(MURPHI_BUILD)/$(1).m \
	    || { echo "$(1): $(2) has no constant $$name" >&2; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MURPHI_BUILD)/$(1).m; \
	done
	@if [ -n '$($(4))' ]; then \
	  cp $(MURPHI_BUILD)/$(1).m $(MURPHI_BUILD)/$(1).clean.m; \
	  sed -i -e '$($(4))' $(MURPHI_BUILD)/$(1).m; \
	  ! cmp -s $(MURPHI_BUILD)/$(1).m $(MURPHI_BUILD)/$(1).clean.m \
	    || { echo "$(1): the planted edit changed nothing" >&2; exit 1; }; \
	fi
	$(RUMUR) $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
endef

# the verifier must finish in time and report no error
define murphi_pass
	$(call murphi_prepare,$(1),$(2),$(3),)
	@status=0; /usr/bin/time -f "wall %e s, peak memory %M kB" \
	  timeout $(MURPHI_TIMEOUT) ./$(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -A2 "State Space Explored" $(MURPHI_BUILD)/$(1).log | tail -1 | sed 's/^\s*/$(1): /'; \
	tail -1 $(MURPHI_BUILD)/$(1).log | sed 's/^/$(1): /'; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, no verdict within $(MURPHI_TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$(1).log; then \
	  grep -m1 -A2 "error trace for" $(MURPHI_BUILD)/$(1).log >&2; \
	  echo "$(1): FAIL, see $(MURPHI_BUILD)/$(1).log" >&2; exit 1; fi; \
	echo "$(1): pass"
endef

# the verifier must stop on the error named by the pattern in variable $(5)
define murphi_fail
	$(call murphi_prepare,$(1),$(2),$(3),$(4))
	@status=0; timeout $(MURPHI_TIMEOUT) ./$(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, no verdict within $(MURPHI_TIMEOUT) s" >&2; exit 1; fi; \
	grep -A2 "State Space Explored" $(MURPHI_BUILD)/$(1).log | tail -1 | sed 's/^\s*/$(1): /'; \
	found=$$(grep -m1 -A2 "error trace for" $(MURPHI_BUILD)/$(1).log | tail -1 | sed 's/^\s*//'); \
	echo "$(1): $$found"; \
	if [ $$status -eq 0 ] || ! echo "$$found" | grep -Eq '$($(5))'; then \
	  echo "$(1): FAIL, the planted bug was not caught as expected" >&2; exit 1; fi; \
	echo "$(1): caught"
endef

model-transport: $(addprefix model-transport-,$(TRANSPORT_CONFIGS))

model-transport-%:
	$(call murphi_pass,transport-$*,$(TRANSPORT_MODEL),$(transport_$*))

model-transport-planted: $(addprefix model-plant-,$(TRANSPORT_PLANTS))

model-plant-%:
	$(call murphi_fail,plant-$*,$(TRANSPORT_MODEL),$(transport_$(plant_$*)),plant_$*_edit,plant_$*_expect)

model-tag-pipeline:
	$(call murphi_pass,tag-pipeline,$(TAG_PIPELINE_MODEL),)
