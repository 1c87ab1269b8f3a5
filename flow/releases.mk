# Released layouts, each rebuilt from the tree of its release commit
# The tree is taken from the history into the build folder and built by its own make, so that nothing of the
# current sources enters it. A checkout without history (a shallow clone or an exported archive) holds no
# release commit: git archive then stops with "not a valid object name", and no release can be rebuilt.
RELEASES := $(ROOT)/build/releases
RELEASE_COMMIT_1.0 := 6ad884ab60e295c7f94069408edec9c5c5cfdeec
RELEASE_COMMIT_1.1 := 90290c27c72b272c277fa2e8fa3304eabd6098f6
RELEASE_COMMIT_2.0 := 1e68956b9c0fa7e79bfb7cc4d05ed25b2809b18e
RELEASE_COMMIT_2.1 := 0b9e90f20e3d339fa9420066cfd179928f15ecfc

# the make goal of each release, and the md5 of its final DEF in the release runs r11, r14, r25 and r37
RELEASE_GOAL_1.0 := eco
RELEASE_GOAL_1.1 := eco1
RELEASE_GOAL_2.0 := eco
RELEASE_GOAL_2.1 := eco
RELEASE_MD5_1.0 := a9ebba8f603777a4fb10985ee174b0df
RELEASE_MD5_1.1 := 62aaac5d4267e04863e906ec4fc065bd
RELEASE_MD5_2.0 := c5a361b0f6f6f5f0b3cb62e7da507efe
RELEASE_MD5_2.1 := 101146a394c1fce943190421419c793e

# the final DEFs that each tree builds
RELEASE_LAYOUTS_1.0 := 1.0
RELEASE_LAYOUTS_1.1 := 1.0 1.1
RELEASE_LAYOUTS_2.0 := 2.0
RELEASE_LAYOUTS_2.1 := 2.1

# The flow repeats exactly only at the thread count that the release was built with.
RELEASE_THREADS := 8

release_tree = $(RELEASES)/$(1)
# the final DEF of release $(1) in the tree of release $(2); the 1.1 tree builds the 1.0 layout first
release_def = $(call release_tree,$(2))/build/$(if $(filter 1.1,$(1)),eco1,flow)/results/eco_final.def
# A command line of this make (RELEASE, BUILD and the like) must not reach the release's own make.
release_make = cd $(call release_tree,$(1)) && MAKEFLAGS= MAKEOVERRIDES= $(MAKE) NUM_CORES=$(RELEASE_THREADS)

$(RELEASES)/%/tree.done:
	rm -rf $(RELEASES)/$*
	mkdir -p $(RELEASES)/$*
	git -C $(ROOT) archive --format=tar $(RELEASE_COMMIT_$*) | tar -x -C $(RELEASES)/$*
	test -f $(RELEASES)/$*/Makefile
	touch $@

# the release's layout, then its final DEF held to the release run's
release-1.0 release-1.1 release-2.0 release-2.1: release-%: $(RELEASES)/%/tree.done
	$(call release_make,$*) $(RELEASE_GOAL_$*)
	@$(foreach release,$(RELEASE_LAYOUTS_$*), \
	  sum=$$(md5sum < $(call release_def,$(release),$*) | cut -d' ' -f1); \
	  if [ "$$sum" = "$(RELEASE_MD5_$(release))" ]; then echo "release $(release) final DEF: md5 $$sum, as released"; \
	  else echo "release $(release) final DEF: md5 $$sum, released $(RELEASE_MD5_$(release)): FAIL"; exit 1; fi;)

# Release 1.1 is signed off from this checkout with signoff/barbel_pae_eco1.toml. Its design file and the
# frozen table of the tree count their paths from the tree, so copies that count from here are written.
RELEASE_1.1_DESIGN := $(call release_tree,1.1)/design_main.json
RELEASE_1.1_FROZEN := $(call release_tree,1.1)/eco1_frozen_main.toml
release-1.1-signoff-inputs: release-1.1 $(ROOT)/scripts/eco_design.py
	python3 $(ROOT)/scripts/eco_design.py --design $(call release_tree,1.1)/design.json \
	  --prefix $(call relative,$(call release_tree,1.1)/build/eco1/src) \
	  --tree $(call relative,$(call release_tree,1.1)) --plusarg +test=combined --output $(RELEASE_1.1_DESIGN)
	sed 's|^start = "|start = "$(call relative,$(call release_tree,1.1))/|' \
	  $(call release_tree,1.1)/signoff/barbel_pae_eco1_frozen.toml > $(RELEASE_1.1_FROZEN)
	grep -q '^start = "build/releases/1.1/build/flow/' $(RELEASE_1.1_FROZEN)
