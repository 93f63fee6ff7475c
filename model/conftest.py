import pytest


def pytest_addoption(parser):
    parser.addoption("--b1-off", action="store_true",
                     help="run the revision B1 cases with the model's revision option at A0")


@pytest.fixture
def b1(request):
    return "a0" if request.config.getoption("--b1-off") else "b1"
