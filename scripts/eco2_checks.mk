# checks of the ECO 2 layout
