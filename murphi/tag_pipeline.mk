TAG_MODEL_DIR ?= build/tag/murphi
TAG_MODEL_TIMEOUT ?= 300

# name tags packets destinations upsets retires progress
TAG_MODEL_CONFIGS = \
	ops:4:3:2:0:0:0 \
	live:3:3:2:0:0:1 \
	retire:3:2:2:0:1:1 \
	scrub:3:2:2:1:1:0

# fault:configuration:word of the property that must fail
TAG_MODEL_PLANTS = 1:live:owner 2:live:delivery 3:scrub:retired 4:retire:retired 5:retire:retired \
	6:live:owner 7:live:reserve 8:retire:retired 9:scrub:retired 10:scrub:retired \
	11:ops:ready

.PHONY: tag-pipeline-configs tag-pipeline-planted

tag-pipeline-configs: murphi/tag_pipeline.m
	@mkdir -p $(TAG_MODEL_DIR)
	@status=0; for config in $(TAG_MODEL_CONFIGS); do \
		set -- $$(echo $$config | tr : " "); name=$$1; \
		run=$(TAG_MODEL_DIR)/$$name; \
		sed -e "s/^  TAGS: .*/  TAGS: $$2;/" -e "s/^  PACKETS: .*/  PACKETS: $$3;/" \
		    -e "s/^  DESTINATIONS: .*/  DESTINATIONS: $$4;/" -e "s/^  UPSETS: .*/  UPSETS: $$5;/" \
		    -e "s/^  RETIRES: .*/  RETIRES: $$6;/" -e "s/^  PROGRESS: .*/  PROGRESS: $$7;/" \
		    -e "s/^  PLANT: .*/  PLANT: 0;/" murphi/tag_pipeline.m > $$run.m; \
		rm -f $$run.log; \
		rumur --deadlock-detection off --output $$run.c $$run.m && \
		gcc -std=c11 -O2 -mcx16 -o $$run $$run.c -lpthread && \
		timeout $(TAG_MODEL_TIMEOUT) $$run > $$run.log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && grep -q 'No error found' $$run.log; then \
			echo "tag pipeline $$name: pass, $$(grep -E '^[[:space:]]*[0-9]+ states,' $$run.log | tr -s ' \t' ' ')"; \
		else \
			echo "tag pipeline $$name: FAIL (exit $$code), see $$run.log"; status=1; \
		fi; \
	done; exit $$status

tag-pipeline-planted: murphi/tag_pipeline.m
	@mkdir -p $(TAG_MODEL_DIR)
	@status=0; for plant in $(TAG_MODEL_PLANTS); do \
		set -- $$(echo $$plant | tr : " "); fault=$$1; word=$$3; \
		config=$$(printf '%s\n' $(TAG_MODEL_CONFIGS) | grep "^$$2:"); \
		set -- $$(echo $$config | tr : " "); name=$$1; \
		run=$(TAG_MODEL_DIR)/plant$$fault; \
		sed -e "s/^  TAGS: .*/  TAGS: $$2;/" -e "s/^  PACKETS: .*/  PACKETS: $$3;/" \
		    -e "s/^  DESTINATIONS: .*/  DESTINATIONS: $$4;/" -e "s/^  UPSETS: .*/  UPSETS: $$5;/" \
		    -e "s/^  RETIRES: .*/  RETIRES: $$6;/" -e "s/^  PROGRESS: .*/  PROGRESS: $$7;/" \
		    -e "s/^  PLANT: .*/  PLANT: $$fault;/" murphi/tag_pipeline.m > $$run.m; \
		rm -f $$run.log; \
		rumur --deadlock-detection off --output $$run.c $$run.m && \
		gcc -std=c11 -O2 -mcx16 -o $$run $$run.c -lpthread && \
		timeout $(TAG_MODEL_TIMEOUT) $$run > $$run.log 2>&1; \
		code=$$?; \
		if [ $$code -eq 1 ] && grep -q '1 error(s) found' $$run.log && grep -E 'failed|Assertion' $$run.log | grep -q $$word; then \
			echo "tag pipeline fault $$fault ($$name): caught, $$(grep -E 'failed|Assertion' $$run.log | head -1 | tr -s ' \t' ' ')"; \
		else \
			echo "tag pipeline fault $$fault ($$name): NOT CAUGHT (exit $$code), see $$run.log"; status=1; \
		fi; \
	done; exit $$status
