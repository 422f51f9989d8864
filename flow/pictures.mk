# README pictures of the final tile and top with their cells colored by unit
TILE_DIR ?= build/tile
TOP_DIR ?= build/top
PICTURE_DIR ?= build/pictures

.PHONY: picture-units

picture-units: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p $(PICTURE_DIR) doc/images
	openroad -python -threads 1 -no_splash -exit scripts/unit_picture.py shapes tile $(TILE_DIR)/final.odb \
	  $(PICTURE_DIR)/tile_units.json > $(PICTURE_DIR)/tile_units.log 2>&1
	$(PYTHON_EXE) scripts/unit_picture.py draw $(PICTURE_DIR)/tile_units.json doc/images/tile_units.png
	openroad -python -threads 1 -no_splash -exit scripts/unit_picture.py shapes top $(TOP_DIR)/final.odb \
	  $(PICTURE_DIR)/top_units.json > $(PICTURE_DIR)/top_units.log 2>&1
	$(PYTHON_EXE) scripts/unit_picture.py draw $(PICTURE_DIR)/top_units.json doc/images/top_units.png
