# RELEASED VERSIONS
# Releases 1.0, 1.1, 1.2 and 2.0 are built from their own release commits, each in a tree of its
# own under build/releases with that tree's Makefile, configuration and sources. Each tree keeps
# its build folder inside it. 1.1 and 1.2 start from a copy of the one before, and 2.0 from an
# empty one.
RELEASES = $(BUILD)/releases
RELEASE_STAMPS = $(RELEASES)/stamps

# A tree is extracted again only when the content of its commit changes.
tree_key = $(shell git rev-parse --verify -q $(1)^{tree} 2>/dev/null | cut -c1-16)

define release_tree
TREE_STAMP_$(1) = $(RELEASE_STAMPS)/tree-$(1).$(call tree_key,$(2))

$$(TREE_STAMP_$(1)):
	git cat-file -e $(2)^{commit} 2>/dev/null || { echo "release tree $(1): commit $(2) is not in this clone"; exit 1; }
	mkdir -p $(RELEASES)/$(1) $(RELEASE_STAMPS)
	find $(RELEASES)/$(1) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive $(2) | tar -x -C $(RELEASES)/$(1)
	rm -f $(RELEASE_STAMPS)/tree-$(1).*
	touch $$@
endef

$(eval $(call release_tree,1_0,4e92598))
$(eval $(call release_tree,1_1,b38e628))
$(eval $(call release_tree,1_2,1740f45))
$(eval $(call release_tree,2_0,58bdd8e))

# The trees run in an environment of their own, so that nothing of the mainline's make reaches
# them. CORES goes in there and never on a command line, because a tree's stage keys hold its
# command-line variables. The configurations pin NUM_CORES to the same 8, on which the detailed
# routes depend.
TREE_ENV = env -i PATH="$$PATH" HOME="$$HOME" LANG="$$LANG" PDK_ROOT="$$PDK_ROOT" FLOW_HOME=$(FLOW_HOME) \
           PYTHON=$(PYTHON) PYTHON_EXE=$(PYTHON_EXE) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" CORES=8
tree_make = $(TREE_ENV) make --no-print-directory -C $(RELEASES)/$(1)

.PHONY: release-trees rebuild-1-0 rebuild-1-1 rebuild-1-2 rebuild-2-0 compare-releases compare-release-2-0 signoff-releases \
        signoff-release-2-0

release-trees: $(TREE_STAMP_1_0) $(TREE_STAMP_1_1) $(TREE_STAMP_1_2) $(TREE_STAMP_2_0)

# REBUILDS
# None of these lines names the make variable, so make -n prints them and runs no tree.
# Each run adds to the tree's log, so that a later run with nothing to do keeps the build's lines.
define build_tree
start=$$SECONDS; \
echo "$$(date '+%F %T') make $(2)" >> $(RELEASES)/rebuild-$(1).log; \
$(call tree_make,$(1)) $(2) >> $(RELEASES)/rebuild-$(1).log 2>&1 || \
  { tail -n 30 $(RELEASES)/rebuild-$(1).log; echo "release tree $(1): $(2) failed"; exit 1; }; \
echo "release tree $(1): $(2) done in $$((SECONDS - start)) s"
endef

rebuild-1-0: $(TREE_STAMP_1_0)
	$(call build_tree,1_0,final views synth-sky130)

# A tree that starts from the one before gets a copy of its build folder, taken again whenever
# the earlier tree's stamps there differ from that tree's own in name or time (cp -a keeps the
# times). Each stamp is named by the hash of its stage's inputs, so an earlier stage that this
# tree's Makefile sees as current has the same inputs here as in its own tree. make -q proves it
# before the build, and the earlier stamps must still stand unchanged after it.
define seed_tree
stamps=$$(ls $(RELEASES)/$(1)/build/stamps); \
if ! cmp -s <(cd $(RELEASES)/$(1)/build/stamps && stat -c '%n %Y' $$stamps) \
            <(cd $(RELEASES)/$(2)/build/stamps 2>/dev/null && stat -c '%n %Y' $$stamps 2>/dev/null); then \
  echo "release tree $(2): build folder copied from $(1)"; \
  rm -rf $(RELEASES)/$(2)/build; \
  cp -a $(RELEASES)/$(1)/build $(RELEASES)/$(2)/build; \
fi
(cd $(RELEASES)/$(2)/build/stamps && stat -c '%n %Y' $$(ls $(abspath $(RELEASES)/$(1))/build/stamps)) \
  > $(RELEASES)/inherited-$(2).txt
echo "release tree $(2) keeps the stages of $(1):" $$(cut -d ' ' -f 1 $(RELEASES)/inherited-$(2).txt)
$(call tree_make,$(2)) -q $(3) || { echo "release tree $(2): $(3) are not current, a stage of $(1) would be rebuilt"; exit 1; }
endef

define check_inherited
(cd $(RELEASES)/$(1)/build/stamps && stat -c '%n %Y' $$(cut -d ' ' -f 1 $(abspath $(RELEASES))/inherited-$(1).txt)) | \
  cmp -s - $(RELEASES)/inherited-$(1).txt || { echo "release tree $(1): an inherited stage was rebuilt"; exit 1; }
endef

rebuild-1-1: $(TREE_STAMP_1_1) rebuild-1-0
	$(call seed_tree,1_0,1_1,final views synth-sky130)
	$(call build_tree,1_1,spares views-1-1)
	$(call check_inherited,1_1)

rebuild-1-2: $(TREE_STAMP_1_2) rebuild-1-1
	$(call seed_tree,1_1,1_2,final views synth-sky130 spares views-1-1)
	$(call build_tree,1_2,ais-sources synth-ais ais-eco views-1-2 synth-sky130-ais)
	$(call check_inherited,1_2)

# COMPARISON
# Each tree's committed views against the ones just built, and the checksums of the final
# databases and GDS of the three releases
RELEASE_CONFIGS = 1_0:ipoh_txf 1_1:ipoh_txf_1_1 1_2:ipoh_txf_1_2
RELEASE_RESULTS = 1_0/build/orfs/results/ihp-sg13g2/ipoh_txf/base 1_1/build/orfs/results/ihp-sg13g2/ipoh_txf/spares \
                  1_2/build/orfs/results/ihp-sg13g2/ipoh_txf/ais

compare-releases: rebuild-1-2
	cd $(RELEASES) && sha256sum $(foreach results,$(RELEASE_RESULTS),$(results)/6_final.odb $(results)/6_final.gds) \
	  > checksums.txt
	cat $(RELEASES)/checksums.txt
	status=0; \
	for release in $(RELEASE_CONFIGS); do \
	  tree=$${release%%:*}; config=$${release#*:}; \
	  (cd $(RELEASES)/$$tree && $(TREE_ENV) signoff run signoff/$$config.toml --only rebuilt --out build/signoff/rebuilt) \
	    > $(RELEASES)/rebuilt-$$tree.log 2>&1 || status=1; \
	  sed "s/^/$$tree: /" $(RELEASES)/rebuilt-$$tree.log; \
	done; \
	exit $$status

# SIGN-OFF
# Each tree judges its own release with its own targets, two at a time, since three side by side
# ran out of memory. Every one runs, and any failure fails the target.
signoff-releases: rebuild-1-2
	rm -f $(RELEASES)/signoff-*.status
	judge() { \
	  $(TREE_ENV) make --no-print-directory -C $(RELEASES)/$$1 $$2 > $(RELEASES)/signoff-$$1.log 2>&1; \
	  echo $$? > $(RELEASES)/signoff-$$1.status; \
	}; \
	judge 1_0 signoff & \
	judge 1_1 signoff-1-1 & \
	wait -n; \
	judge 1_2 signoff-1-2 & \
	wait; \
	status=0; \
	for tree in 1_0 1_1 1_2; do \
	  grep "^SIGNOFF " $(RELEASES)/signoff-$$tree.log | sed "s/^/$$tree: /"; \
	  if [ "$$(cat $(RELEASES)/signoff-$$tree.status 2>/dev/null)" != 0 ]; then \
	    echo "$$tree: failed, see $(RELEASES)/signoff-$$tree.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# RELEASE 2.0
rebuild-2-0: $(TREE_STAMP_2_0)
	$(call build_tree,2_0,final views synth-sky130)

# The routed database against that of the release run of 2.0 (runs/release_2_0.sha256), its GDS
# with the dates of the writing run cleared (runs/release_2_0.gds_digest), and the tree's committed
# views against the ones just built. Both files come from the build of run release_2_0.
RELEASE_2_0_GDS = $(RELEASES)/2_0/build/orfs/results/ihp-sg13g2/ipoh_txf_2_0/base/6_final.gds

compare-release-2-0: rebuild-2-0
	cd $(RELEASES)/2_0 && sha256sum -c $(CURDIR)/runs/release_2_0.sha256
	OUT=$(BUILD)/gds_digest/selftest tests/gds_digest/selftest.sh $(RELEASE_2_0_GDS)
	$(PYTHON) tests/gds_digest/gds_digest.py $(RELEASE_2_0_GDS) --expect $$(cat runs/release_2_0.gds_digest)
	(cd $(RELEASES)/2_0 && $(TREE_ENV) signoff run signoff/ipoh_txf_2_0.toml --only rebuilt --out build/signoff/rebuilt) \
	  > $(RELEASES)/rebuilt-2_0.log 2>&1; status=$$?; sed 's/^/2_0: /' $(RELEASES)/rebuilt-2_0.log; exit $$status

# The tree's own sign-off target judges 2.0 and its sky130 reference and runs its own checks.
signoff-release-2-0: compare-release-2-0
	$(TREE_ENV) make --no-print-directory -C $(RELEASES)/2_0 signoff-2-0 > $(RELEASES)/signoff-2_0.log 2>&1; \
	status=$$?; \
	grep "^SIGNOFF " $(RELEASES)/signoff-2_0.log | sed "s/^/2_0: /"; \
	[ $$status = 0 ] || echo "2_0: failed, see $(RELEASES)/signoff-2_0.log"; \
	exit $$status
