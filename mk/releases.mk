# Earlier releases, each rebuilt from its own commit
# A release is checked out from this repository's history into a folder
# of its own and built there with its own make, with nothing of this
# tree's environment. Its final databases must then match the checksums
# of its hand-off manifest (eco/release_VERSION.sha256). Release 1.1's
# make rebuilds release 1.0 inside its own folder first, as its flow
# starts from release 1.0's layout. The checksum files of releases 1.0
# and 1.1 hold the two database lines of their release runs' hand-off
# manifests (build/handoff/MANIFEST.txt), written by
#   awk '/^database/ {print $4"  "$2}' build/handoff/MANIFEST.txt
# Release 1.2's holds the final DEF and netlist of each level of clean-26
# (commit 4b82d3c) instead, release 1.3's those of clean-30 (commit
# 4318261) and release 1.4's those of clean-31, because the partition's
# database file is not
# the same from one build to the next: the object order inside it varies
# while every view written from it is the same. Their hand-off manifests are
# kept as eco/release_VERSION_manifest.txt. Release 1.3's make rebuilds
# release 1.2 inside its own folder first, and release 1.4's release 1.3.

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4

RELEASES := $(BUILD)/releases

# $(call release,VERSION,COMMIT)
define release
release-$(1): $(RELEASES)/$(1)/checked
$(RELEASES)/$(1)/checked: eco/release_$(1).sha256
	rm -rf $(RELEASES)/$(1) && mkdir -p $(RELEASES)
	git clone -q --no-checkout $(CURDIR) $(RELEASES)/$(1)
	git -C $(RELEASES)/$(1) checkout -q $(2)
	cd $(RELEASES)/$(1) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u RTL_DIR -u BUILD_ROOT -u FLOW -u BUILD \
		$(MAKE) THREADS=$(THREADS) final-part views final-top > $(abspath $(RELEASES))/$(1).log 2>&1 \
		|| { tail -20 $(RELEASES)/$(1).log; echo "release-$(1): the build failed"; exit 1; }
	cd $(RELEASES)/$(1)/build && sha256sum -c $(abspath eco/release_$(1).sha256)
	touch $$@
endef

$(eval $(call release,1.0,34b3405))
$(eval $(call release,1.1,a6dd997))
$(eval $(call release,1.2,4b82d3c))
$(eval $(call release,1.3,4318261))
$(eval $(call release,1.4,5bd9053))
